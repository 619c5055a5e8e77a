# Options of laypnr's own that the layout scripts of both levels use. The
# scripts keep to OpenROAD's commands and take these through the procedures
# below; tools.mk passes this file to every layout session as PNR_HOOKS.

# clock_tree_synthesis: laypnr's tree builder trades skew for setup slack
# unless -max_skew bounds it, and the port budgets assume the bound
proc tree_bound_options {skew_ps} {
    return [list -max_skew $skew_ps]
}

# extract_parasitics: laypnr hands the extraction to the timer without the
# list of couplings, which the timing views and clock reports don't need
proc extraction_options {} {
    return {-for_timing}
}

# repair_design: laypnr's repair also buffers nets whose ports are held by
# case analysis, so that scan_en gets its buffer tree
proc design_repair_options {} {
    return {-case_ports}
}
