# ============================================================================
# common.tcl : libraries, settings and stage files of the layout
# ============================================================================

set level    $::env(FLOW_LEVEL)
# The level's top module, which is the level's own name unless the level is
# another build of the same module (a speed grade)
set top      [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : $level}]
set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count $::env(THREADS)
source $flow_dir/settings.tcl

# Router-specific steps
source $::env(FLOW_HOOKS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# A level's settings may name its cell sets in a [cells] table: threshold
# voltages, cells that repair may not pick, and the cells' LEFs. Without it,
# layout repairs at the slow corner with RVT and LVT cells and SLVT stays out,
# so its share of the cells stays under the 25% limit.
proc cell_setting {key default} {
    if {[info exists ::settings(cells.$key)]} {
        return $::settings(cells.$key)
    }
    return $default
}

proc library_files {corner} {
    global lib_dir
    set files {}
    foreach vt [cell_setting vts {RVT LVT}] {
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x128.lib
    foreach view [split [string map [list CORNER $corner] $::env(FLOW_BLOCK_LIBS)]] {
        lappend files $view
    }
    return $files
}

proc read_libraries {corner} {
    foreach file [library_files $corner] {
        read_liberty $file
    }
}

# Timing repair after the clock tree sees the slow and the fast corner at once.
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [library_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

proc read_physical {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [cell_setting lefs {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef}] {
        read_lef $platform/lef/$lef
    }
    read_lef $platform/lef/fakeram7_256x32.lef
    read_lef $platform/lef/fakeram_256x128.lef
    foreach view $::env(FLOW_BLOCK_LEFS) {
        read_lef $view
    }
}

# Cells that repair may not pick. Flops stay DFFHQN or their SDFH twins.
proc set_flow_dont_use {} {
    set_dont_use [cell_setting dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}]
    set allowed [cell_setting use {}]
    if {[llength $allowed]} {
        unset_dont_use $allowed
    }
}

# A query in the constraints that finds nothing stops the run.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::sta::QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}

proc read_constraints {} {
    global platform
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
}

proc set_layers {} {
    set_routing_layers -signal $::settings(routing.signal_layers) \
                       -clock $::settings(routing.clock_layers)
}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
proc load_stage {name {corners SS}} {
    global flow_dir
    if {[llength $corners] > 1} {
        read_corner_libraries $corners
    } else {
        read_libraries $corners
    }
    read_db $flow_dir/$name.odb
    set_flow_dont_use
    read_constraints
    set_layers
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

# Markers in a report of the router's checker, one "violation type" each
proc count_markers {report} {
    set count 0
    if {[file exists $report]} {
        set stream [open $report]
        foreach line [split [read $stream] \n] {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $stream
    }
    return $count
}
