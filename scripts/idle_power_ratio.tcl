# ============================================================================
# idle_power_ratio.tcl
# Idle to full-load standard-cell power ratio
# ============================================================================
# tclsh scripts/idle_power_ratio.tcl IDLE_REPORTS WORKLOAD_REPORTS
# Each folder holds annotation.txt, pins.txt and power.json from
# idle_power.tcl. Exit status 1 is a failed or unreadable check.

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

if {$argc != 2} {
    fail "usage: tclsh idle_power_ratio.tcl IDLE_REPORTS WORKLOAD_REPORTS"
}
set idle     [read_run idle     [lindex $argv 0]]
set workload [read_run workload [lindex $argv 1]]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc mw {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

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
