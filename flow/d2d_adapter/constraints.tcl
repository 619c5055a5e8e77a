source $flow_dir/wires.tcl

# Parasitics come before the constraints, because behind the tree the port budgets are measured from the clock
# arrivals as the constraints are read. Loads that the constraints set are timed once parasitics are made again.
proc parasitics {} {
    set source [expr {[info exists ::env(D2D_PARASITICS)] ? $::env(D2D_PARASITICS) : "placement"}]
    switch $source {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            estimate_parasitics -global_routing
        }
        extracted {
            # the router's own options keep its extraction going past the grid's stack vias, which it cannot read
            source $::env(PNR_HOOKS)
            extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}[extraction_options]
            write_spef $::results/extracted.spef
            read_spef $::results/extracted.spef
        }
        default {
            error "unknown parasitics $source"
        }
    }
}
parasitics
read_sdc $::env(D2D_SDC)
parasitics
