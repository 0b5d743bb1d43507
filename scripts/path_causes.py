#!/usr/bin/env python3
# ===========================================================================
# path_causes.py  Failing setup paths of a timing report, by cause
# ===========================================================================
# python3 scripts/path_causes.py REPORT [--slew 0.2] [--stage 0.15]
# REPORT is report_checks -format full_clock_expanded -fields {fanout cap slew}
# output, as scripts/timing_probe.tcl writes. For each failing path:
#   skew      capture clock latency - launch clock latency + reconvergence
#             pessimism, ns (negative: the capture clock comes early)
#   zero      the slack that the path would have with no skew
#   weak      the delay above --stage ns of each data stage whose output slew
#             exceeds --slew ns, summed: what sizing or buffering can win
# and its cause, the first that holds:
#   logic depth   --depth cells or more (default 40): at about 0.15 ns a
#                 stage for a well-driven cell at the slow corner, 40
#                 stages fill the 6 ns that a path has between clock-to-Q
#                 and the setup time after the uncertainty
#   clock         zero >= 0: the path meets timing once the clocks agree
#   drive/wire    otherwise: a shorter path that misses on its stages
import argparse
import re
import sys

ROW = re.compile(r'^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$')


def parse(text):
    paths = []
    for block in re.split(r'\n(?=Startpoint: )', text):
        if not block.startswith('Startpoint: '):
            continue
        start = re.search(r'^Startpoint: (\S+)', block, re.M).group(1)
        end = re.search(r'^Endpoint: (\S+)', block, re.M).group(1)
        slack = re.search(r'^\s*([-\d.]+)\s+slack \((VIOLATED|MET)\)', block, re.M)
        period = re.findall(r'^\s*([-\d.]+)\s+([-\d.]+)\s+clock \S+ \((?:rise|fall) edge\)', block, re.M)
        if not slack or len(period) != 2:
            raise ValueError(f'path to {end}: no slack or clock edges')
        lines = block.split('\n')
        arrival_index = next(i for i, line in enumerate(lines) if 'data arrival time' in line)
        launch_lines = lines[:arrival_index]
        capture_lines = lines[arrival_index + 1:]
        clock_pins = [i for i, line in enumerate(launch_lines) if re.search(r'/CLK \(', line)]
        if not clock_pins:
            raise ValueError(f'path to {end}: no launch clock pin')
        launch_clock_index = clock_pins[0]
        launch_latency = float(launch_lines[launch_clock_index].split()[-4])
        stages = []
        for line in launch_lines[launch_clock_index + 1:]:
            match = ROW.match(line)
            if match and match.group(3) is not None:
                fields = line.split()
                # fanout cap slew delay time edge pin (cell)
                numbers = [float(f) for f in fields[:fields.index(match.group(6))]]
                if len(numbers) >= 4:
                    stages.append({'slew': numbers[-3], 'delay': numbers[-2], 'pin': match.group(7), 'cell': match.group(8)})
        capture_pin = [line for line in capture_lines if re.search(r'/CLK \(', line)]
        if not capture_pin:
            raise ValueError(f'path to {end}: no capture clock pin')
        capture_time = float(capture_pin[0].split()[-4])
        edge = float(period[1][1])
        crpr = re.search(r'^\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism', block, re.M)
        crpr = float(crpr.group(1)) if crpr else 0.0
        arrival = float(lines[arrival_index].split()[0])
        paths.append({'start': start, 'end': end, 'slack': float(slack.group(1)),
                      'launch': launch_latency, 'capture': capture_time - edge, 'crpr': crpr,
                      'data': arrival - launch_latency, 'stages': stages})
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--slew', type=float, default=0.2)
    parser.add_argument('--stage', type=float, default=0.15)
    parser.add_argument('--depth', type=int, default=40)
    args = parser.parse_args()
    text = open(args.report).read()
    paths = parse(text)
    expected = len(re.findall(r'^Startpoint: ', text, re.M))
    if len(paths) != expected:
        sys.exit(f'path_causes: read {len(paths)} of {expected} paths')
    print(f'{"slack":>8} {"skew":>7} {"zero":>7} {"weak":>6} {"cells":>5}  {"cause":<11}  endpoint (startpoint)')
    for path in paths:
        skew = path['capture'] - path['launch'] + path['crpr']
        zero = path['slack'] - skew
        weak = sum(stage['delay'] - args.stage for stage in path['stages']
                   if stage['slew'] > args.slew and stage['delay'] > args.stage)
        cells = len(path['stages'])
        cause = 'logic depth' if cells >= args.depth else 'clock' if zero >= 0 else 'drive/wire'
        print(f'{path["slack"]:8.4f} {skew:7.4f} {zero:7.4f} {weak:6.3f} {cells:5d}  {cause:<11}  {path["end"]} ({path["start"]})')


if __name__ == '__main__':
    main()
