# Flat timing across the bank partitions

foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_REPORT_DIR FLAT_WORK_DIR PLATFORM_DIR CORE_PERIOD
              TOP_FINAL_V TOP_SPEF BANK_FINAL_V BANK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat timing: FAIL $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift} || $corner ni {slow fast}} {
  puts "flat timing: FAIL no mode $mode or no corner $corner"
  exit 1
}
set run ${mode}_$corner
set start [clock seconds]

proc progress {message} {
  puts [format "flat %s %4d s: %s" $::run [expr {[clock seconds] - $::start}] $message]
  flush stdout
}

proc fail {message} {
  puts "flat $::run: FAIL $message"
  exit 1
}

sta::set_thread_count 4
if {[sta::thread_count] != 4} {
  fail "the timer runs [sta::thread_count] threads, not 4"
}
set report_dir $::env(FLAT_REPORT_DIR)
set work_dir $::env(FLAT_WORK_DIR)/$run
file mkdir $report_dir $work_dir
file delete -force $report_dir/$run.rpt $report_dir/$run.row

# Messages that the timer gives where it reads the design without a layout,
# a regular expression from the environment, or none
set ::timer_notices [expr {[info exists ::env(FLAT_TIMER_NOTICES)] && $::env(FLAT_TIMER_NOTICES) ne ""
                           ? $::env(FLAT_TIMER_NOTICES) : {^$}}]

# Run a command with its messages caught, keep them in a log and fail on an
# error or on a warning that the pattern does not expect
# A warning is any line that starts with "Warning" or "[WARNING", in any case,
# so that both of the timer's message formats are caught.
proc run_quiet {label log command {expected {^$}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  set channel [open $log w]
  puts -nonewline $channel $text
  close $channel
  if {$failed} {
    fail "$label: $message"
  }
  set warnings [regexp -all -line -inline -nocase {^\[?warning.*$} $text]
  set unexpected {}
  set matched 0
  foreach warning $warnings {
    if {[regexp -- $expected $warning]} {
      incr matched
    } elseif {![regexp -- $::timer_notices $warning]} {
      lappend unexpected $warning
    }
  }
  if {[llength $unexpected]} {
    puts [join [lrange $unexpected 0 9] "\n"]
    fail "$label: [llength $unexpected] warnings, see $log"
  }
  return $matched
}

# Name a path's launch pin, the register clock pin where its clock path ends
proc startpoint {path_end} {
  set previous ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![sta::is_clock $pin]} {
      return [expr {$previous eq "" ? $pin : $previous}]
    }
    set previous $pin
  }
  fail "no data pin on the path to [get_full_name [$path_end pin]]"
}

# Check the inputs
set process [dict get {slow SS fast FF} $corner]
set platform $::env(PLATFORM_DIR)
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
  }
}
set top_macros {fakeregfile_64x64 fakeregfile_128x64}
set bank_macros {fakeram_256x128 fakeram_256x64 fakeram_32x46}
foreach macro [concat $top_macros $bank_macros] {
  lappend liberty_files $platform/lib/NLDM/$macro.lib
}
set top_netlist $::env(TOP_FINAL_V)
set bank_netlist $::env(BANK_FINAL_V)
set top_spef $::env(TOP_SPEF)
set bank_spef $::env(BANK_SPEF)
set sdc $::env(FLAT_SDC)
foreach path [concat $liberty_files [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc]] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
}
progress "$mode mode, $corner corner ($process), sdc $sdc"
progress "top $top_netlist, $top_spef"
progress "bank $bank_netlist, $bank_spef"

# Check that each SPEF belongs to its block
foreach {path block} [list $top_spef ordesa_llc $bank_spef llc_bank] {
  set channel [open $path]
  set design ""
  for {set line_count 0} {$line_count < 40 && [gets $channel line] >= 0} {incr line_count} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]*)"?} $line -> design]} break
  }
  close $channel
  if {$design ne $block} {
    fail "$path holds the parasitics of design '$design', not $block"
  }
}

# Read the corner's cell and SRAM views
progress "reading [llength $liberty_files] Liberty files"
set liberty_warnings [run_quiet Liberty $work_dir/liberty.log {
  foreach path $liberty_files {
    read_liberty $path
  }
} {^(Warning 1212:|\[WARNING STA-1212\]) .* timing group from output port\.$}]
progress "Liberty read, $liberty_warnings warnings on output-pin timing groups of the kit's cells"

# Drop filler and tap instances, which have no pins and no timing view
foreach {source block} [list $bank_netlist llc_bank $top_netlist ordesa_llc] {
  set pattern {^ *(FILLER|TAPCELL)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$}
  if {[catch {exec env LC_ALL=C grep -v -E $pattern $source > $work_dir/$block.v} message]} {
    fail "netlist $source: $message"
  }
}

# Link the top with the bank from its own netlist
progress "reading and linking the netlists"
run_quiet "netlists, as copied to $work_dir without fillers and taps" $work_dir/link.log {
  read_verilog $work_dir/llc_bank.v
  read_verilog $work_dir/ordesa_llc.v
  link_design -no_black_boxes ordesa_llc
}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {![llength $cell] || [get_property $cell ref_name] ne "llc_bank" || ![get_property $cell is_hierarchical]} {
    fail "$bank is not linked as an llc_bank from the bank's netlist"
  }
}
set leaf_count [llength [get_cells -hierarchical * -filter "is_hierarchical == 0"]]
progress "linked ordesa_llc, $leaf_count leaf instances"

# Read the top's parasitics, then the bank's into each instance
# A bank's port nets join the top's nets on the same pins only in this order,
# and only while no delay has been computed. Read the other way round, the
# top's SPEF replaces the bank's side of each boundary net.
progress "reading the top's SPEF"
run_quiet "SPEF $top_spef" $work_dir/spef_top.log {
  read_spef $top_spef
}
foreach bank $banks {
  progress "reading the bank's SPEF into $bank"
  run_quiet "SPEF $bank_spef in $bank" $work_dir/spef_$bank.log {
    read_spef -path $bank $bank_spef
  }
}

# Check that every net with a load has parasitics
# A driver whose net has no load (a full adder's unused carry, for example)
# has no wire to extract, so it is counted apart and does not fail the run.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $work_dir/annotation.txt w]
puts -nonewline $channel $annotation
close $channel
set section ""
set listed [dict create unannotated {} partial {}]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    dict lappend listed $section $name
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the parasitic annotation report: $line"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]
    || [llength [dict get $listed unannotated]] != $unannotated_count
    || [llength [dict get $listed partial]] != $partial_count} {
  fail "unparsed parasitic annotation report, see $work_dir/annotation.txt"
}
set driver_only 0
set missing [dict create top 0 u_bank0 0 u_bank1 0 u_bank2 0 u_bank3 0]
set missing_names {}
foreach name [concat [dict get $listed unannotated] [dict get $listed partial]] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "the annotation report names $name, which is no pin"
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {!$loads && $name in [dict get $listed unannotated]} {
    incr driver_only
    continue
  }
  set region top
  regexp {^(u_bank[0-3])/} $name -> region
  dict incr missing $region
  lappend missing_names $name
}
set unannotated [llength $missing_names]
if {$unannotated} {
  set counts [join [lmap {region count} $missing { string cat $region " " $count }] ", "]
  fail "nets without parasitics ($counts), such as [join [lrange $missing_names 0 4] {, }];\
    see $work_dir/annotation.txt"
}
progress "parasitics on every loaded net, $driver_only drivers without a load"

# Pick the port budgets' reference registers among the top's own
# The top's sign-off times the banks by their views, so its mean clock
# arrival counts the top's registers alone, and so does this run. The
# register nearest that mean, midway between early and late arrival, is the
# reference, and the constraints read it from port_reference_pin. The
# register files count as macros there and are left out here too.
create_clock -name core_clk -period $::env(CORE_PERIOD) [get_ports core_clk]
create_clock -name mem_clk -period 1250 [get_ports mem_clk]
set_propagated_clock [all_clocks]
foreach clock {core_clk mem_clk} {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_bank*/* $name] || [get_property [get_cells -of_objects $pin] ref_name] in $top_macros} continue
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail "no $clock arrival at $name: $text"
    }
    dict set arrivals $name [expr {($early + $late) / 2.0}]
  }
  if {![dict size $arrivals]} {
    fail "no top register of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest ""
  dict for {name arrival} $arrivals {
    if {$nearest eq "" || abs($arrival - $mean) < abs([dict get $arrivals $nearest] - $mean)} {
      set nearest $name
    }
  }
  set ::port_reference_pin($clock) $nearest
  set ::top_register_mean($clock) $mean
  progress [format "%s: %d top registers, mean clock arrival %.1f ps, reference %s at %.1f ps" $clock \
    [dict size $arrivals] $mean $nearest [dict get $arrivals $nearest]]
}

# Read the mode's constraints as after the tree, in place of the clocks made
# above to find the reference registers
delete_clock [all_clocks]
set ::clock_tree_built 1
set ::core_period $::env(CORE_PERIOD)
progress "reading $sdc, core_clk at $::env(CORE_PERIOD) ps in func mode"
run_quiet "SDC $sdc" $work_dir/sdc.log {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Free the clock gates' test enables in shift mode
# The timer passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register without a clock. Marking SE as don't-care
# lets the clock through, as scan_en high does in silicon.
set freed_enables 0
if {$mode eq "shift"} {
  set gate_enables {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"]] {
    if {[string match */SE [get_full_name $pin]]} {
      lappend gate_enables $pin
    }
  }
  set freed_enables [llength $gate_enables]
  set held 0
  foreach pin $gate_enables {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      incr held
    }
  }
  if {!$freed_enables || $held != $freed_enables} {
    fail "scan_en holds $held of $freed_enables clock gate SE pins at 1, not every one"
  }
  run_quiet "clock gate enables" $work_dir/gate_enables.log {
    set_logic_dc $gate_enables
    sta::pin_sim_logic_value [lindex $gate_enables 0]
  } {^(Warning 1521:|\[WARNING STA-1521\]) propagated logic value 1 differs from constraint value of X on pin .*/SE\.$}
  progress "SE left free on $freed_enables clock gates, which scan_en holds at 1"
}
set expected_period [expr {$mode eq "shift" ? 10000 : $::env(CORE_PERIOD)}]
set core_period [get_property [get_clocks core_clk] period]
if {abs($core_period - $expected_period) > 0.01} {
  fail "core_clk has a period of $core_period ps, not $expected_period"
}

# Derate the bank's SRAMs by 10%, as the bank's constraints do
# Their views are typical only. The top's constraints meet the bank as one
# view and can't name them, so the flat run adds the derate here.
set bank_sram_cells [get_lib_cells -quiet [lmap macro $bank_macros { string cat */ $macro }]]
if {[llength $bank_sram_cells] != [llength $bank_macros]} {
  fail "the bank's SRAM views are not each loaded once"
}
set_timing_derate -early 0.90 -cell_delay $bank_sram_cells
set_timing_derate -late 1.10 -cell_delay $bank_sram_cells

# Measure setup and hold
progress "timing the flat design"
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no constrained path gives a slack ($value)"
  }
}
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]
progress [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  $setup_wns $setup_tns $setup_violations $hold_wns $hold_tns $hold_violations]

# Measure register-to-register paths apart from the port paths
# The port budgets count from the top's register nearest its registers' mean
# clock arrival, as in the top's sign-off.
set internal [dict create]
foreach delay {max min} {
  set worst ""
  foreach path_end [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
                      -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "no register-to-register $delay path"
  }
  dict set internal $delay $worst
}
progress [format "register to register: setup WNS %.1f ps, hold WNS %.1f ps" [dict get $internal max] [dict get $internal min]]

# Find the worst paths across the bank boundary
set bank_pins [get_pins -of_objects [get_cells $banks]]
set boundary [dict create]
foreach pin $bank_pins {
  if {[string match */core_clk [get_full_name $pin]]} continue
  dict lappend boundary [get_property $pin direction] $pin
}
if {![dict exists $boundary input] || ![dict exists $boundary output]} {
  fail "the bank instances show no input or no output pins"
}
set crossings {}
foreach {label direction} {"top to bank" input "bank to top" output} {
  foreach delay {max min} {
    set worst ""
    foreach path_end [find_timing_paths -through [dict get $boundary $direction] -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [startpoint $path_end]] [get_full_name [$path_end pin]]]
      }
    }
    if {$worst eq ""} {
      fail "no $delay path runs $label"
    }
    lappend crossings [list $label $delay {*}$worst]
    progress [format "%s, %s: slack %.1f ps, %s to %s" $label [dict get {max setup min hold} $delay] {*}$worst]
  }
}

# Compare clock arrival at the bank registers with the top's
# Each register's latency is the late arrival of the rising edge at its clock
# pin. SRAM clock pins are listed apart from the flops, and the group "all"
# holds every register, which sets the mean that the port budgets start from.
set latency_groups [dict create]
set measured 0
foreach clock {core_clk mem_clk} {
  set rise_time [lindex [[get_clocks $clock] waveform] 0]
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set name [get_full_name $pin]
    set region top
    regexp {^(u_bank[0-3])/} $name -> region
    set kind [expr {[[[$pin instance] cell] name] in [concat $top_macros $bank_macros] ? "SRAMs" : "flops"}]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      fail "no clock arrival at $name"
    }
    set latency [sta::time_sta_ui [expr {[$path arrival] - $rise_time}]]
    dict lappend latency_groups [list $clock $region $kind] $latency
    dict lappend latency_groups [list $clock all all] $latency
    incr measured
  }
}
if {![dict exists $latency_groups {core_clk top flops}]} {
  fail "core_clk reaches no flop of the top"
}
set top_arrivals [dict get $latency_groups {core_clk top flops}]
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set latency_lines {}
foreach key [lsort [dict keys $latency_groups]] {
  set arrivals [lsort -real [dict get $latency_groups $key]]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set offset [expr {[lindex $key 0] eq "core_clk" ? [format %+.1f [expr {round(10 * ($mean - $top_mean)) / 10.0}]] : "-"}]
  lappend latency_lines [format "%-8s %-8s %-6s %7d %8.1f %8.1f %8.1f %8.1f %9s" {*}$key $count \
    [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $offset]
}
foreach bank $banks {
  if {![dict exists $latency_groups [list core_clk $bank flops]]} {
    fail "core_clk reaches no flop of $bank"
  }
}
progress "clock arrival measured at $measured register clock pins"

# Write the run's report
set report [open $report_dir/$run.rpt w]
puts $report "Flat timing, $mode mode, $corner corner ($process)"
puts $report ""
puts $report "Top netlist   $top_netlist"
puts $report "Top SPEF      $top_spef"
puts $report "Bank netlist  $bank_netlist ($banks)"
puts $report "Bank SPEF     $bank_spef"
puts $report [format "Constraints   %s, core_clk period %.1f ps, clocks propagated" $sdc $core_period]
puts $report "Instances     $leaf_count leaf instances, fillers and taps left out"
puts $report "Parasitics    every loaded net annotated, $driver_only drivers without a load"
if {$freed_enables} {
  puts $report "Clock gates   SE left free on $freed_enables ICGs, since the timer blocks the clock at SE held at 1"
}
puts $report ""
puts $report "Check    WNS (ps)    TNS (ps)  Failing endpoints"
puts $report [format "setup  %10.1f  %10.1f  %d" $setup_wns $setup_tns $setup_violations]
puts $report [format "hold   %10.1f  %10.1f  %d" $hold_wns $hold_tns $hold_violations]
puts $report [format "Register to register only: setup WNS %.1f ps, hold WNS %.1f ps" \
  [dict get $internal max] [dict get $internal min]]
puts $report ""
puts $report "Worst paths across the bank boundary"
puts $report [format "%-12s %-6s %10s  %s" Direction Check "Slack (ps)" "Startpoint -> endpoint"]
foreach crossing $crossings {
  lassign $crossing label delay slack from to
  puts $report [format "%-12s %-6s %10.1f  %s -> %s" $label [dict get {max setup min hold} $delay] $slack $from $to]
}
puts $report ""
puts $report "Clock latency at the registers (ps), offset of each group's mean from the top flops' mean"
puts $report [format "%-8s %-8s %-6s %7s %8s %8s %8s %8s %9s" Clock Region Kind Count Min Mean Max Spread Offset]
puts $report [join $latency_lines "\n"]
puts $report ""
close $report
report_clock_skew -setup >> $report_dir/$run.rpt
report_clock_skew -hold >> $report_dir/$run.rpt
report_clock_latency >> $report_dir/$run.rpt
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} >> $report_dir/$run.rpt
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} >> $report_dir/$run.rpt
foreach crossing $crossings {
  lassign $crossing label delay
  report_checks -through [dict get $boundary [dict get {"top to bank" input "bank to top" output} $label]] \
    -path_delay $delay -format full_clock_expanded -fields {fanout capacitance slew} >> $report_dir/$run.rpt
}

# Write the summary row
set row [open $report_dir/$run.row w]
puts $row [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f %12d %12d" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $driver_only]
close $row
progress "done, report in $report_dir/$run.rpt"
