# ============================================================================
# idle_power_ratio.tcl
# Idle to full-load standard-cell power ratio
# ============================================================================
# tclsh scripts/idle_power_ratio.tcl IDLE_REPORTS WORKLOAD_REPORTS
# tclsh scripts/idle_power_ratio.tcl --cluster IDLE_FOLDER WORKLOAD_FOLDER
# Each reports folder holds annotation.txt, pins.txt and power.json from
# idle_power.tcl. A cluster folder holds one reports folder for the spine,
# with slices.txt, and one for each slice instance that slices.txt names.
# Exit status 1 is a failed or unreadable check.

package require json

set ratio_limit 0.15
set share_limit 0.95

proc fail {message} {
    puts "idle_power: FAIL, $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "no report $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# Standard-cell power is every group but Macro (the SRAMs) and Pad. The
# groups must add up to the total, so that a changed report is not misread.
proc read_run {name folder} {
    set counts {}
    foreach line [split [read_file $folder/annotation.txt] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            fail "$name: unparsed annotation line '$line' in $folder/annotation.txt"
        }
        dict set counts $source $count
    }
    if {![dict exists $counts vcd]} {
        fail "$name: no VCD annotation in $folder/annotation.txt"
    }

    set pins 0
    foreach line [split [read_file $folder/pins.txt] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(pins|ports)\s+(\d+)$} $line -> kind count]} {
            fail "$name: unparsed line '$line' in $folder/pins.txt"
        }
        incr pins $count
    }
    if {$pins == 0} {
        fail "$name: no pins in $folder/pins.txt"
    }
    set share [expr {double([dict get $counts vcd]) / $pins}]

    if {[catch {json::json2dict [read_file $folder/power.json]} power]} {
        fail "$name: unparsed $folder/power.json ($power)"
    }
    set groups {Sequential Combinational Clock Macro Pad Total}
    foreach group $groups {
        if {![dict exists $power $group total]} {
            fail "$name: no $group group in $folder/power.json"
        }
        set value [dict get $power $group total]
        if {![string is double -strict $value] || $value < 0} {
            fail "$name: $group total '$value' in $folder/power.json is not a power"
        }
        dict set run $group $value
    }
    set parts [expr {[dict get $run Sequential] + [dict get $run Combinational] + [dict get $run Clock]
                     + [dict get $run Macro] + [dict get $run Pad]}]
    set total [dict get $run Total]
    if {abs($parts - $total) > 0.01 * $total + 1e-9} {
        fail "$name: groups add to $parts W against a total of $total W in $folder/power.json"
    }

    dict set run cells [expr {[dict get $run Sequential] + [dict get $run Combinational] + [dict get $run Clock]}]
    dict set run vcd [dict get $counts vcd]
    dict set run pins $pins
    dict set run share $share
    return $run
}

proc mw {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

# ============================================================================
# Cluster
# ============================================================================
# The spine's reports come from the cluster database, in which the slices are
# macros with their timing model, so its Macro group is the slices' model and
# stays out of every sum. Each slice instance has reports of its own, and the
# verdict is on the sum of the standard-cell power of all the parts.
proc slice_list {folder} {
    set slices {}
    foreach line [split [read_file $folder/spine/slices.txt] \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $line]} {
            fail "unparsed slice instance '$line' in $folder/spine/slices.txt"
        }
        lappend slices $line
    }
    if {![llength $slices]} {
        fail "no slice instance in $folder/spine/slices.txt"
    }
    return $slices
}

proc judge_cluster {idle_folder workload_folder} {
    global ratio_limit share_limit
    set slices [slice_list $idle_folder]
    if {[slice_list $workload_folder] ne $slices} {
        fail "the idle and workload runs name different slice instances"
    }
    set parts [concat spine $slices]
    foreach folder [list $idle_folder $workload_folder] {
        foreach path [glob -nocomplain -type d $folder/*] {
            set name [file tail $path]
            if {$name ni $parts} {
                fail "$path is neither the spine nor a slice instance of the cluster"
            }
        }
    }

    puts [format "%-9s %-9s %9s %9s %7s %9s %9s %9s %13s %9s" \
        part run "VCD pins" pins share "seq. mW" "comb. mW" "clock mW" "std cells mW" "macro mW"]
    set totals {idle 0.0 workload 0.0 idle_sram 0.0 workload_sram 0.0}
    foreach part $parts {
        foreach name {idle workload} folder [list $idle_folder $workload_folder] {
            set run [read_run "$part $name" $folder/$part]
            dict set runs $part $name $run
            puts [format "%-9s %-9s %9d %9d %6.2f%% %9s %9s %9s %13s %9s" $part $name \
                [dict get $run vcd] [dict get $run pins] [expr {100.0 * [dict get $run share]}] \
                [mw [dict get $run Sequential]] [mw [dict get $run Combinational]] [mw [dict get $run Clock]] \
                [mw [dict get $run cells]] [mw [dict get $run Macro]]]
            dict set totals $name [expr {[dict get $totals $name] + [dict get $run cells]}]
            if {$part ne "spine"} {
                dict set totals ${name}_sram [expr {[dict get $totals ${name}_sram] + [dict get $run Macro]}]
            }
        }
    }

    puts ""
    puts [format "%-9s %14s %19s %8s" part "idle mW" "full load mW" ratio]
    foreach part $parts {
        set idle [dict get $runs $part idle cells]
        set workload [dict get $runs $part workload cells]
        set ratio [expr {$workload > 0 ? [format "%.2f%%" [expr {100.0 * $idle / $workload}]] : "-"}]
        puts [format "%-9s %14s %19s %8s" $part [mw $idle] [mw $workload] $ratio]
    }
    set idle [dict get $totals idle]
    set workload [dict get $totals workload]
    if {$workload <= 0} {
        fail "cluster workload standard-cell power is zero"
    }
    set ratio [expr {$idle / $workload}]
    set figure [format "%.2f%%" [expr {100.0 * $ratio}]]
    puts [format "%-9s %14s %19s %8s" cluster [mw $idle] [mw $workload] $figure]
    puts [format "SRAMs of every slice, not judged: idle %s mW, full load %s mW" \
        [mw [dict get $totals idle_sram]] [mw [dict get $totals workload_sram]]]

    foreach part $parts {
        foreach name {idle workload} {
            set share [dict get $runs $part $name share]
            if {$share < $share_limit} {
                fail [format "%s %s: the activity file annotated %.1f%% of the pins, below %.0f%%" \
                    $part $name [expr {100.0 * $share}] [expr {100.0 * $share_limit}]]
            }
        }
    }
    if {$ratio > $ratio_limit} {
        fail [format "idle standard-cell power of the cluster is %s of full load, above %.0f%%" \
            $figure [expr {100.0 * $ratio_limit}]]
    }
    puts [format "idle_power: pass, idle standard-cell power of the cluster is %s of full load (limit %.0f%%)" \
        $figure [expr {100.0 * $ratio_limit}]]
}

if {[lindex $argv 0] eq "--cluster"} {
    if {$argc != 3} {
        fail "usage: tclsh idle_power_ratio.tcl --cluster IDLE_FOLDER WORKLOAD_FOLDER"
    }
    judge_cluster [lindex $argv 1] [lindex $argv 2]
    exit 0
}

# ============================================================================
# Slice
# ============================================================================
if {$argc != 2} {
    fail "usage: tclsh idle_power_ratio.tcl IDLE_REPORTS WORKLOAD_REPORTS"
}
set idle     [read_run idle     [lindex $argv 0]]
set workload [read_run workload [lindex $argv 1]]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts [format "%-9s %9s %9s %7s %11s %13s %9s %15s %12s" \
    run "VCD pins" pins share "seq. mW" "comb. mW" "clock mW" "std cells mW" "SRAM mW"]
foreach name {idle workload} {
    set run [set $name]
    puts [format "%-9s %9d %9d %6.2f%% %11s %13s %9s %15s %12s" $name \
        [dict get $run vcd] [dict get $run pins] [expr {100.0 * [dict get $run share]}] \
        [mw [dict get $run Sequential]] [mw [dict get $run Combinational]] [mw [dict get $run Clock]] \
        [mw [dict get $run cells]] [mw [dict get $run Macro]]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach name {idle workload} {
    set share [dict get [set $name] share]
    if {$share < $share_limit} {
        fail [format "%s: the activity file annotated %.1f%% of the pins, below %.0f%%" \
            $name [expr {100.0 * $share}] [expr {100.0 * $share_limit}]]
    }
}
if {[dict get $workload cells] <= 0} {
    fail "workload standard-cell power is zero"
}
set ratio [expr {[dict get $idle cells] / [dict get $workload cells]}]
set figure [format "%.2f%%" [expr {100.0 * $ratio}]]
if {$ratio > $ratio_limit} {
    fail [format "idle standard-cell power is %s of full load, above %.0f%%" $figure [expr {100.0 * $ratio_limit}]]
}
puts [format "idle_power: pass, idle standard-cell power is %s of full load (limit %.0f%%)" \
    $figure [expr {100.0 * $ratio_limit}]]
