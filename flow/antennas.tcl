# ===========================================================================
# antennas.tcl  Antenna repair around the channel fences
# ===========================================================================

# The repair legalizes its diodes itself, and a diode for a channel net
# cannot enter an exclusive fence whose group it is not yet in, so the
# fences are lifted around it. A diode then belongs to the fence it stands
# in, whatever its net, and to none outside the fences: it stands where the
# repair found a free site beside the gate it guards, and moving it would
# undo the repair. A diode that joined a channel by its net while standing
# outside it fails the placement check, as two cells did after R12's ECO
# antenna rounds.
proc repair_channel_antennas {args} {
    set boxes [channel_lift]
    set failed [catch {repair_antennas sg13g2_antennanp {*}$args} message]
    channel_put_back $boxes

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set joined 0
    set left 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set inside ""
        foreach fence $boxes {
            lassign $fence name x_min y_min x_max y_max
            if {[$box xMin] < round($x_max * $dbu) && [$box xMax] > round($x_min * $dbu) &&
                [$box yMin] < round($y_max * $dbu) && [$box yMax] > round($y_min * $dbu)} {
                set inside channel_$name
                break
            }
        }
        set group [$inst getGroup]
        set current [expr {$group eq "NULL" ? "" : [$group getName]}]
        if {$current eq $inside} continue
        if {$group ne "NULL"} {
            $group removeInst $inst
            incr left
        }
        if {$inside ne ""} {
            [$block findGroup $inside] addInst $inst
            incr joined
        }
    }
    utl::report "Antennas: $joined diodes joined the fence they stand in, $left left a group"

    if {$failed} {
        return -code error $message
    }
}
