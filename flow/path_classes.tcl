# ============================================================================
# path_classes.tcl : worst setup and hold slack of each class of paths
# ============================================================================
# Reads one stage of a level (PATHS_STAGE: detail_place with placement
# parasitics, or final, extracted) and the classes of flow/path_classes.toml
# for the level's top module. Writes reports/paths_by_class_STAGE.txt with
# the worst setup slack at SS and the worst hold slack at SS and FF of each
# class, and the worst setup path at SS and hold path at FF of each class in
# full.
source [file join [file dirname [info script]] common.tcl]

set stage $::env(PATHS_STAGE)
if {$stage eq "final"} {
    set ::clock_tree_built 1
}
load_stage $stage $::settings(cts.corners)
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    extract_for_timing $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# The classes, as Tcl lists from the TOML file
set classes [exec python3 -c {
import sys, tomllib
table = tomllib.load(open(sys.argv[1], "rb"))[sys.argv[2]]
for name, spec in table.items():
    print(name, "{" + spec.get("registers", "") + "}", "{" + spec.get("from", "") + "}",
          "{" + spec.get("to", "") + "}")
} flow/path_classes.toml $top]

set data_pins [all_registers -data_pins]
proc class_args {registers from to} {
    global data_pins
    set args {}
    if {$registers ne ""} {
        set pins {}
        foreach pin $data_pins {
            set inst [get_full_name [$pin instance]]
            if {[string match $registers $inst]} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            error "paths: no register matches $registers"
        }
        lappend args -to $pins
    }
    foreach {key patterns} [list -from $from -to $to] {
        if {$patterns eq ""} {
            continue
        }
        set objects [concat [get_ports -quiet $patterns] [get_pins -quiet $patterns]]
        if {![llength $objects]} {
            error "paths: nothing matches $patterns"
        }
        lappend args $key $objects
    }
    return $args
}

proc class_slack {args_list delay scene} {
    set worst ""
    # A class with both ends given takes the worst of either end.
    set groups [list $args_list]
    if {[lsearch $args_list -from] >= 0 && [lsearch $args_list -to] >= 0} {
        set from [lindex $args_list [expr {[lsearch $args_list -from] + 1}]]
        set to [lindex $args_list [expr {[lsearch $args_list -to] + 1}]]
        set groups [list [list -from $from] [list -to $to]]
    }
    foreach group $groups {
        set paths [find_timing_paths -path_delay $delay -scenes $scene {*}$group -group_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

set reports $flow_dir/reports
file mkdir $reports
set stream [open $reports/paths_by_class_$stage.txt w]
set detail $reports/paths_by_class_${stage}_paths.txt
close [open $detail w]
puts $stream [format "%-16s %12s %12s %12s" class setup_SS_ps hold_SS_ps hold_FF_ps]
foreach {name registers from to} $classes {
    set class [class_args $registers $from $to]
    set figures {}
    foreach {delay scene} {max SS min SS min FF} {
        set slack [class_slack $class $delay $scene]
        lappend figures [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
    }
    puts $stream [format "%-16s %12s %12s %12s" $name {*}$figures]
    set channel [open $detail a]
    puts $channel "==== $name"
    close $channel
    if {[lsearch $class -from] >= 0 && [lsearch $class -to] >= 0} {
        set from [lindex $class [expr {[lsearch $class -from] + 1}]]
        set to [lindex $class [expr {[lsearch $class -to] + 1}]]
        report_checks -path_delay max -scenes SS -from $from -format full_clock_expanded >> $detail
        report_checks -path_delay max -scenes SS -to $to -format full_clock_expanded >> $detail
        report_checks -path_delay min -scenes FF -from $from -format full_clock_expanded >> $detail
        report_checks -path_delay min -scenes FF -to $to -format full_clock_expanded >> $detail
    } else {
        report_checks -path_delay max -scenes SS {*}$class -format full_clock_expanded >> $detail
        report_checks -path_delay min -scenes FF {*}$class -format full_clock_expanded >> $detail
    }
}
close $stream
puts [exec cat $reports/paths_by_class_$stage.txt]
