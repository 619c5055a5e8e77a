# Options of laypnr's own for the hold repair on routed wires. tools.mk
# passes this file to every layout run as PNR_HOLD_HOOKS.

# repair_timing -hold: laypnr pads ends that meet the margin narrowly,
# which on the routed top took 7,163 buffers; only the ends under the
# margin are to be mended there
proc routed_hold_options {} {
    return {-hold_missed_only}
}

# the partition ECO's hold repairs, on the global and on the extracted routes
proc hold_repair_options {} {
    return {-hold_missed_only}
}
