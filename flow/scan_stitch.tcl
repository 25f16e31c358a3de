# ============================================================================
# scan_stitch.tcl : scan chains stitched by location, scan_en buffer tree
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
load_stage spares

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops and scan ports
# ----------------------------------------------------------------------------
set clock_of [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
}

# Spare flops stay out of the chains until an ECO takes one.
set flop_table [open $flow_dir/scan_flops.tsv w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]] || [string match $::settings(spares.prefix)* $name]} {
        continue
    }
    if {![dict exists $clock_of $name]} {
        error "scan_stitch: $name is reached by no clock"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $flop_table [join [list $name $x $y [dict get $clock_of $name]] \t]
}
close $flop_table

set port_table [open $flow_dir/scan_ports.tsv w]
foreach port [$block getBTerms] {
    if {![string match scan_* [$port getName]]} {
        continue
    }
    set box [$port getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $port_table [join [list [$port getName] $x $y] \t]
}
close $port_table

set die [$block getDieArea]
set die_table [open $flow_dir/scan_die.tsv w]
puts $die_table [join [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    ord::dbu_to_microns $corner
}] \t]
close $die_table

exec python3 flow/scan_chains.py --settings $::env(FLOW_SETTINGS) \
    --flops $flow_dir/scan_flops.tsv --ports $flow_dir/scan_ports.tsv --die $flow_dir/scan_die.tsv \
    --output $flow_dir/scan_chains.tcl --report $flow_dir/scan_chains.tsv >@ stdout

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set flop [[ord::get_db_block] findInst $inst]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${inst}.QN"]
        [$flop findITerm QN] connect $net
    }
    return $net
}

proc chain_start {port inst} {
    [[[ord::get_db_block] findInst $inst] findITerm SI] connect [port_net $port]
}

proc chain_link {from to} {
    [[[ord::get_db_block] findInst $to] findITerm SI] connect [output_net $from]
}

# The RTL ties the scan outputs low. Their port buffer takes the last QN of
# the chain, and the tie cell goes once nothing else reads it.
proc chain_end {inst port} {
    set block [ord::get_db_block]
    set net [port_net $port]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {![string match BUF* [[$driver getMaster] getName]] || $input eq "NULL"} {
            error "scan_stitch: $port is driven by [[$driver getMaster] getName], not a buffer"
        }
        set tie [$input getNet]
        $input connect [output_net $inst]
        if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
            foreach leftover [$tie getITerms] {
                odb::dbInst_destroy [$leftover getInst]
            }
            odb::dbNet_destroy $tie
        }
        return
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${port}_buffer"]
    [$buffer findITerm A] connect [output_net $inst]
    [$buffer findITerm Y] connect $net
}

source $flow_dir/scan_chains.tcl
global_connect

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The scan enable is constant in the functional constraints, so repair sees
# no slew on it. It is freed for the repair that builds its tree.
unset_case_analysis [get_ports scan_en]
set_max_fanout $::settings(place.max_fanout) [current_design]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
write_verilog $flow_dir/scan_stitch.v
save_stage scan_stitch
