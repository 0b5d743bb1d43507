# ===========================================================================
# antennas.tcl  Antenna repair around the channel fences
# ===========================================================================

# The repair legalizes its diodes itself, and a diode for a channel net
# cannot enter an exclusive fence whose group it is not yet in, so the
# fences are lifted around it. A diode that the repair then leaves inside
# a fence joins that fence's group, whatever its net: it stands where the
# repair found a free site beside the gate it guards, and moving it out
# would undo the repair.
proc repair_channel_antennas {args} {
    set boxes [channel_lift]
    set failed [catch {repair_antennas sg13g2_antennanp {*}$args} message]
    channel_put_back $boxes

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach fence $boxes {
            lassign $fence name x_min y_min x_max y_max
            if {[$box xMin] < round($x_max * $dbu) && [$box xMax] > round($x_min * $dbu) &&
                [$box yMin] < round($y_max * $dbu) && [$box yMax] > round($y_min * $dbu)} {
                [$block findGroup channel_$name] addInst $inst
                incr joined
                break
            }
        }
    }
    utl::report "Antennas: $joined diodes inside a fence joined its group"

    if {$failed} {
        return -code error $message
    }
}
