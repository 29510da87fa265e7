# =============================================================================
# check_top_view.tcl
# Top Liberty and LEF timed in a wrapper against flat
# =============================================================================
# Run through scripts/check_top_view.sh, which sets the VIEW_* variables.

proc give_up {text} {
    puts "VIEW FAIL: $text"
    exit 1
}

set corner    $::env(VIEW_CORNER)
set liberty   $::env(VIEW_LIB)
set lef       $::env(VIEW_LEF)
set flat      $::env(VIEW_FLAT)
set work      $::env(VIEW_WORK)
set tolerance $::env(VIEW_TOLERANCE_PS)
set tech_lef  $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set cell_lef  $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

foreach file [list $liberty $lef $flat $tech_lef $cell_lef] {
    if {![file readable $file]} { give_up "no file $file" }
}
file mkdir $work

# -----------------------------------------------------------------------------
# Flat figures
# -----------------------------------------------------------------------------
# The first line names the reference pin of the port delays and its clock
# latency. Two more figures, where given, are its early and late latency,
# which the min and max delays count from; one figure serves both.
set stream [open $flat]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

set fields [regexp -all -inline {\S+} [lindex $lines 0]]
if {[lindex $fields 0] ne "#" || [lindex $fields 1] ne "reference" || [llength $fields] ni {4 6}} {
    give_up "$flat: first line is not '# reference PIN PS': [lindex $lines 0]"
}
foreach value [lrange $fields 3 end] {
    if {![string is double -strict $value]} { give_up "$flat: latency '$value' is not a number" }
}
set reference [lindex $fields 2]
set latency_early [lindex $fields end-1]
set latency_late  [lindex $fields end]
if {[llength $fields] == 4} { set latency_early [lindex $fields 3] }

if {[lindex $lines 1] ne "port\tdirection\tsetup_ps\thold_ps"} {
    give_up "$flat: second line is not the column header: [lindex $lines 1]"
}

proc figure {value} {
    expr {$value eq "nan" || [string is double -strict $value]}
}

set flat_slack {}
set number 2
foreach line [lrange $lines 2 end] {
    incr number
    set row [split $line \t]
    if {[llength $row] != 4 || [lindex $row 1] ni {input output}
        || ![figure [lindex $row 2]] || ![figure [lindex $row 3]]} {
        give_up "$flat line $number not read: $line"
    }
    lassign $row port direction setup hold
    if {[dict exists $flat_slack $port]} { give_up "$flat line $number: $port given twice" }
    dict set flat_slack $port [list $direction $setup $hold]
}
puts [format "Flat figures  %d ports, reference %s at %.1f ps early, %.1f ps late" \
    [dict size $flat_slack] $reference $latency_early $latency_late]

# -----------------------------------------------------------------------------
# View and wrapper
# -----------------------------------------------------------------------------
# The kit's RVT cells give the driving cell.
source flow/common/liberty.tcl
read_corner_libraries $corner RVT
read_liberty $liberty
read_lef -tech $tech_lef
read_lef -library $cell_lef
read_lef -library $lef

set master [[ord::get_db] findMaster tva]
if {$master eq "NULL"} { give_up "$lef has no macro tva" }

# The wrapper's ports follow the LEF's pins.
source scripts/view_wrapper.tcl
set pins {}
foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    lappend pins [list [$pin getName] [string tolower [$pin getIoType]]]
}
set wrapper $work/tva_wrapper.v
write_view_wrapper $wrapper tva_wrapper $pins \
    "// tva_wrapper.v: written by make check-view (scripts/check_top_view.tcl)"

read_verilog $wrapper
link_design tva_wrapper

# -----------------------------------------------------------------------------
# Wrapper constraints
# -----------------------------------------------------------------------------
# The wrapper's clock has no tree of its own, but it is propagated: with an
# ideal clock, the timer takes the macro's clock tree path off every check
# once more. The clock port keeps the driving cell of the specification,
# because the flat reference latency counts from the clock source through it.
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]

# write_timing_model leaves the derates out of the view, so they are set on
# its arcs here as on any cell.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [get_ports trk_ready]
set_load 10 [get_ports -filter "direction == output" {res_* scan_out*}]

# The port delays count from the reference register's clock, so inputs
# arrive that much later and outputs are captured that much later. The min
# delays (all 0) count from its early latency, the max delays from its late
# one.
set input_budgets  {{trk_* 425} {res_ready 515} {rst_n 425} {scan_en 425} {scan_in* 425}}
set output_budgets {{trk_ready 425} {res_* 515} {scan_out* 515}}
foreach group $input_budgets {
    lassign $group pattern budget
    set ports [get_ports -filter "direction == input" $pattern]
    set_input_delay -clock clk -max [expr {$budget + $latency_late}] $ports
    set_input_delay -clock clk -min $latency_early $ports
}
foreach group $output_budgets {
    lassign $group pattern budget
    set ports [get_ports -filter "direction == output" $pattern]
    set_output_delay -clock clk -max [expr {$budget - $latency_late}] $ports
    set_output_delay -clock clk -min [expr {-$latency_early}] $ports
}

# -----------------------------------------------------------------------------
# Slack at every port
# -----------------------------------------------------------------------------
proc port_slack {port side} {
    set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return nan }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

set view_slack {}
foreach port [get_ports *] {
    dict set view_slack [get_full_name $port] \
        [list [get_property $port direction] [port_slack $port max] [port_slack $port min]]
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
set table $work/ports_${corner}.tsv
set stream [open $table w]
puts $stream "port\tcheck\tview_ps\tflat_ps\tdifference_ps"

set problems {}
set unpaired {}
set differences {}
set over {}
foreach port [lsort -dictionary -unique [concat [dict keys $view_slack] [dict keys $flat_slack]]] {
    if {![dict exists $view_slack $port]} { lappend problems "$port is not a port of the view"; continue }
    lassign [dict get $view_slack $port] view_direction view_setup view_hold
    # The flat table leaves out the clock port, which starts no path.
    if {![dict exists $flat_slack $port]} {
        if {$view_setup ne "nan" || $view_hold ne "nan"} { lappend problems "$port has no flat row" }
        continue
    }
    lassign [dict get $flat_slack $port] flat_direction flat_setup flat_hold
    if {$view_direction ne $flat_direction} {
        lappend problems "$port is an $view_direction of the view and an $flat_direction in the flat table"
        continue
    }
    foreach check {setup hold} view [list $view_setup $view_hold] flat [list $flat_setup $flat_hold] {
        # A port that starts no path on either side, such as scan_en held
        # by case analysis, is listed, not compared.
        if {$view eq "nan" && $flat eq "nan"} {
            lappend unpaired "$port $check"
            continue
        }
        if {$view eq "nan" || $flat eq "nan"} {
            lappend problems "$port $check: $view ps through the view, $flat ps flat"
            continue
        }
        set difference [expr {$view - $flat}]
        lappend differences $difference
        puts $stream [format "%s\t%s\t%.2f\t%.2f\t%.2f" $port $check $view $flat $difference]
        if {abs($difference) > $tolerance} {
            lappend over [format "%s %s %+.1f ps (view %.1f, flat %.1f)" $port $check $difference $view $flat]
        }
    }
}
close $stream

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $differences] == 0} { lappend problems "no port has a figure on both sides" }
if {[llength $differences]} {
    set sorted [lsort -real $differences]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    set median [expr {$count % 2 ? [lindex $sorted $middle]
                      : ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
    puts [format "Difference view - flat at %s over %d checks: min %+.2f, median %+.2f, max %+.2f ps (table in %s)" \
        $corner $count [lindex $sorted 0] $median [lindex $sorted end] $table]
}
puts "No path through the view nor flat: [llength $unpaired] checks ([join $unpaired {, }])"
puts "Over $tolerance ps: [llength $over]"
foreach line $over { puts "  $line" }
foreach line $problems { puts "  $line" }

if {[llength $over] || [llength $problems]} {
    puts "VIEW FAIL: $corner, [llength $over] checks over $tolerance ps, [llength $problems] ports without a match"
    exit 1
}
puts "VIEW PASS: $corner"
exit 0
