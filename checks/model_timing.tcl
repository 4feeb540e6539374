source [file join [file dirname [info script]] cells.tcl]
# STEP flat times the routed block and STEP model its timing model, each in
# MODE at CORNER in a session of its own.
set step $::env(STEP)
set mode $::env(MODE)
# Functional mode reads the release's own constraints (DESIGN_SDC of the
# make file); scan shift is 10 ns in every release.
set sdc [expr {$mode eq "func" && [info exists ::env(DESIGN_SDC)] ? $::env(DESIGN_SDC) : "constraints/$mode.sdc"}]
set corner $::env(CORNER)
set work_dir $::env(WORK_DIR)
set tag [dict get {slow SS fast FF} $corner]
# The model may read at most this much more slack than flat timing.
set optimism_limit 5.0

# PORT GROUPS
# The budgets of constraints/func.sdc, in ps from the mean clock arrival at
# the group's registers. Reset pins are bounded by set_max_delay there.
# constraints/shift.sdc gives every group 3,000 ps.
set groups {
  ack    clk     400  {ack_valid ack_data[*]}        {ack_ready}
  rtx    clk     400  {rtx_valid rtx_data[*]}        {rtx_ready}
  dmareq clk     550  {dmareq_ready}                 {dmareq_valid dmareq_data[*]}
  dmard  clk     610  {dmard_valid dmard_data[*]}    {dmard_credit}
  tx     clk     500  {tx_ready}                     {tx_valid tx_data[*] tx_keep[*] tx_first tx_last tx_desc[*]}
  task   clk     500  {task_valid task_data[*]}      {task_ready task_done_valid task_done_data[*]}
  axi    clk_ctl 1100 {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}
                      {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}
  test   clk     400  {scan_in[*] scan_en test_mode} {scan_out[*]}
  rst_n  clk     400  {rst_n}                        {}
  axi_aresetn clk_ctl 1100 {axi_aresetn}             {}
}

if {$mode eq "shift"} {
  set groups [concat {*}[lmap {name clock budget inputs outputs} $groups {list $name $clock 3000 $inputs $outputs}]]
} elseif {$mode ne "func"} {
  puts "FAIL no port groups for mode $mode"
  exit 1
}

# The AXI master runs on the forwarded clock, so the axi group is also
# timed against axi_clk, with the same budgets.
set forwarded_groups {axi_clk axi}

# The reset pins' bounds, as the mode's constraints state them: a number, or
# an expression of the numbers that the file sets before it (the period of
# release 2.0's constraints), worked out in a safe interpreter.
set bounds {}
set numbers [interp create -safe]
set in [open $sdc]
foreach line [split [read $in] "\n"] {
  if {[regexp {^set ([a-z_]+) ([0-9.]+)$} $line -> name value]} {
    $numbers eval [list set $name $value]
  }
  if {[regexp {^set_max_delay (.+) -ignore_clock_latency -from \[get_ports \{?([a-z_ ]+)\}?\]$} $line -> written pins]} {
    if {[catch {$numbers eval [list subst $written]} bound] || ![string is double -strict $bound]} {
      puts "FAIL $sdc: the bound of $pins, $written, is not a number"
      exit 1
    }
    foreach pin $pins {
      dict set bounds $pin $bound
    }
  }
}
close $in
interp delete $numbers
foreach pin {rst_n axi_aresetn} {
  if {![dict exists $bounds $pin]} {
    puts "FAIL $sdc gives $pin no bound"
    exit 1
  }
}

# LIBRARIES OF THE CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT,SRAM}_${tag}_nldm_{211120,220122,220123}.lib*]] {
  read_liberty $library
}

# Worst setup and hold slack over the inputs and the outputs of each group,
# as {group {in_setup in_hold out_setup out_hold}}, with "-" where no path
# is timed.
proc group_slacks {groups} {
  set slacks {}
  foreach {name clock budget inputs outputs} $groups {
    set figures {}
    foreach patterns [list $inputs $outputs] {
      foreach property {slack_max slack_min} {
        set worst ""
        foreach pattern $patterns {
          foreach port [get_ports $pattern] {
            set slack [get_property $port $property]
            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
          }
        }
        lappend figures [expr {$worst eq "" ? "-" : $worst}]
      }
    }
    dict set slacks $name $figures
  }
  return $slacks
}

# Early and late rising arrival of the clock at a pin.
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "FAIL no arrival of $clock at [get_full_name $pin]"
    exit 1
  }
  return [list $early $late]
}

# Early and late arrival of the rising and the falling edge of a clock at
# its own source pin, each from its ideal edge.
proc edge_arrivals {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set fall [expr {[get_property [get_clocks $clock] period] / 2.0}]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> rise_early rise_late]
      || ![regexp "\\($clock v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> fall_early fall_late]} {
    puts "FAIL no arrival of $clock at [get_full_name $pin]"
    exit 1
  }
  list $rise_early $rise_late [expr {$fall_early - $fall}] [expr {$fall_late - $fall}]
}

# The groups of the list named, in the same layout.
proc select_groups {groups names} {
  set selected {}
  foreach {name clock budget inputs outputs} $groups {
    if {$name in $names} { lappend selected $name $clock $budget $inputs $outputs }
  }
  return $selected
}

if {$step eq "flat"} {
  # FLAT TIMING
  # The routed block with the hand-off parasitics and the constraints as
  # the final layout reads them, driving cell included.
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  set block [read_database]
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The wrapper's clock, and the cycles of clk in one of the control clock.
  set period [get_property [get_clocks clk] period]
  set control_ratio [expr {round([get_property [get_clocks clk_ctl] period] / $period)}]

  # The port delays of each clock count from one register's clock pin,
  # whose arrivals the wrapper adds to its own delays.
  set references {}
  foreach clock {clk clk_ctl} {
    set arguments [at_mean_arrival $clock]
    if {"-reference_pin" ni $arguments} {
      puts "FAIL no reference register for $clock"
      exit 1
    }
    set pin [lindex $arguments [expr {[lsearch $arguments -reference_pin] + 1}]]
    dict set references $clock [clock_arrival $pin $clock]
    puts "reference of $clock: [get_full_name $pin], early and late [dict get $references $clock]"
  }
  set slacks [group_slacks $groups]

  # RESET PINS
  # The bounds of the mode's constraints ignore clock latency, but the model's
  # setup arcs on the reset pins already subtract the synchronizers' clock
  # latency, which no bound in the wrapper can add back. Both sides are
  # therefore timed against the same bounds with latency counted. The
  # slacks under the bounds as the block's constraints take them are kept
  # for the integrator.
  set bound_slacks {}
  dict for {pin bound} $bounds {
    set slack [lindex [dict get $slacks $pin] 0]
    if {$slack eq "-"} {
      puts "FAIL flat timing times no path from $pin under its bound"
      exit 1
    }
    dict set bound_slacks $pin $slack
    unset_path_exceptions -setup -from [get_ports $pin]
    set_max_delay $bound -from [get_ports $pin]
  }
  set slacks [dict merge $slacks [group_slacks [select_groups $groups [dict keys $bounds]]]]

  # Ports that flat timing times, and clocks on output pins with their
  # arrival there.
  set timed {}
  foreach port [get_ports *] {
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        lappend timed [get_full_name $port]
        break
      }
    }
  }
  set forwarded {}
  foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    if {[get_ports -quiet [get_full_name $source]] ne "" && [get_property $source direction] eq "output"} {
      set ratio [expr {round([get_property $clock period] / $period)}]
      dict set forwarded [get_name $clock] [list [get_full_name $source] [edge_arrivals $source [get_name $clock]] $ratio]
    }
  }

  # FORWARDED CLOCK
  # The port delays of each group on a forwarded clock are counted from
  # that clock at its pin instead.
  set forwarded_slacks {}
  dict for {clock name} $forwarded_groups {
    if {![dict exists $forwarded $clock]} {
      puts "FAIL $clock carries no clock at its pin"
      exit 1
    }
    foreach {name reference budget inputs outputs} [select_groups $groups $name] {
      set_input_delay -clock $clock -max $budget [get_ports $inputs]
      set_input_delay -clock $clock -min 0 [get_ports $inputs]
      set_output_delay -clock $clock -max $budget [get_ports $outputs]
      set_output_delay -clock $clock -min 0 [get_ports $outputs]
      dict set forwarded_slacks $clock [dict get [group_slacks [select_groups $groups $name]] $name]
    }
  }

  # WRAPPER
  # The block's ports, buses whole, passed straight through.
  set widths {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      set high [expr {[dict exists $widths $base] ? max($index, [lindex [dict get $widths $base] 1]) : $index}]
      dict set widths $base [list $direction $high]
    } else {
      dict set widths $name [list $direction -1]
    }
  }
  set declarations {}
  set connections {}
  foreach name [lsort [dict keys $widths]] {
    lassign [dict get $widths $name] direction high
    lappend declarations [expr {$high < 0 ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
    lappend connections "    .$name\($name\)"
  }
  set out [open $work_dir/wrapper.v w]
  puts $out "module choiseul_pds_wrapper ([join [lsort [dict keys $widths]] {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  choiseul_pds u_block (\n[join $connections ",\n"]\n  );"
  puts $out "endmodule"
  close $out

  set out [open $work_dir/flat_${mode}_$corner.tcl w]
  puts $out [list period $period control_ratio $control_ratio references $references slacks $slacks \
    bound_slacks $bound_slacks timed $timed forwarded $forwarded forwarded_slacks $forwarded_slacks]
  close $out
  puts "flat figures written to $work_dir/flat_${mode}_$corner.tcl"
  exit
}

# MODEL IN A WRAPPER
set in [open $work_dir/flat_${mode}_$corner.tcl]
set flat [read $in]
close $in
set references [dict get $flat references]

read_liberty $::env(MODEL)
read_verilog $work_dir/wrapper.v
link_design choiseul_pds_wrapper

# The clock enters the wrapper ideal, so each port delay takes the arrival
# at the reference register that flat timing counts from: the late one for
# input arrivals and hold requirements, the early one for setup
# requirements.
create_clock -name clk -period [dict get $flat period] [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set test_value [dict get {func 0 shift 1} $mode]
set_case_analysis $test_value [get_ports test_mode]
set_case_analysis $test_value [get_ports scan_en]
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# The model's arcs carry no derate, so the wrapper applies the block's own
# as the top's constraints would.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

foreach {name clock budget inputs outputs} $groups {
  lassign [dict get $references $clock] early late
  set input_ports [get_ports $inputs]
  set output_ports [expr {[llength $outputs] ? [get_ports $outputs] : {}}]
  set_input_delay -clock clk -max [expr {$budget + $late}] $input_ports
  set_input_delay -clock clk -min $early $input_ports
  if {[llength $output_ports]} {
    set_output_delay -clock clk -max [expr {$budget - $early}] $output_ports
    set_output_delay -clock clk -min [expr {-$late}] $output_ports
  }

  # The model checks every port against clk, so a port of the divided
  # clock gets two cycles of clk for setup and its hold edge back at zero.
  set control_ratio [dict get $flat control_ratio]
  if {$clock eq "clk_ctl" && $control_ratio > 1} {
    set_multicycle_path $control_ratio -setup -from $input_ports
    set_multicycle_path [expr {$control_ratio - 1}] -hold -from $input_ports
    if {[llength $output_ports]} {
      set_multicycle_path $control_ratio -setup -to $output_ports
      set_multicycle_path [expr {$control_ratio - 1}] -hold -to $output_ports
    }
  }
}

# Resets are bounded as in the mode's constraints, with clock latency
# counted as in the flat figures.
dict for {pin bound} $bounds {
  set_max_delay $bound -from [get_ports $pin]
}
set_false_path -hold -from [get_ports [dict keys $bounds]]

# COMPARISON
set failures {}
# Largest difference at the data ports and at the reset pins, apart.
set largest {data 0.0 reset 0.0}
set largest_at {data "" reset ""}

# One row a check of a group, with the model held to the optimism limit.
proc compare {name flat_figures model_figures} {
  global failures largest largest_at optimism_limit bounds
  foreach side {in in out out} check {setup hold setup hold} flat_slack $flat_figures model_slack $model_figures {
    if {$flat_slack eq "-" && $model_slack eq "-"} continue
    if {$model_slack eq "-"} {
      lappend failures "$name $side $check: flat timing reads [format %.1f $flat_slack] ps, the model times no path"
      puts [format "  %-12s %-6s %-5s %10.1f %10s %10s" $name $side $check $flat_slack - -]
      continue
    }
    if {$flat_slack eq "-"} {
      lappend failures "$name $side $check: the model times a path that flat timing does not"
      puts [format "  %-12s %-6s %-5s %10s %10.1f %10s" $name $side $check - $model_slack -]
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    puts [format "  %-12s %-6s %-5s %10.1f %10.1f %+10.1f" $name $side $check $flat_slack $model_slack $difference]
    set kind [expr {[dict exists $bounds $name] ? "reset" : "data"}]
    if {abs($difference) > abs([dict get $largest $kind])} {
      dict set largest $kind $difference
      dict set largest_at $kind "$name $side $check"
    }
    if {$difference > $optimism_limit} {
      lappend failures [format "%s %s %s: the model reads %+.1f ps more slack than flat timing (limit %.0f)" \
        $name $side $check $difference $optimism_limit]
    }
  }
}

set model_slacks [group_slacks $groups]
set flat_slacks [dict get $flat slacks]
puts ""
puts "Model against flat timing at $tag in $mode mode, slack in ps (difference = model - flat)"
puts [format "  %-12s %-6s %-5s %10s %10s %10s" group side check flat model difference]
foreach {name clock budget inputs outputs} $groups {
  compare $name [dict get $flat_slacks $name] [dict get $model_slacks $name]
}

# Every port that flat timing times has a path in the model.
set untimed {}
foreach name [dict get $flat timed] {
  set timed 0
  foreach property {slack_max slack_min} {
    set slack [get_property [get_ports $name] $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} { set timed 1 }
  }
  if {!$timed} { lappend untimed $name }
}
if {[llength $untimed]} {
  lappend failures "[llength $untimed] ports that flat timing times have no path in the model, first [lindex $untimed 0]"
}
puts "ports timed flat: [llength [dict get $flat timed]], without a path in the model: [llength $untimed]"

# FORWARDED CLOCKS
# The fragment of the hand-off defines each forwarded clock on the block's
# pin, from the top's latency at the clk pin, here that of the wrapper.
# Without a fragment the model must carry the clock as an arc from clk, and
# the wrapper defines it on the pin as a clock generated through that arc.
set block_instance u_block
set block_clk_latency [clock_arrival [get_pins u_block/clk] clk]
if {[info exists ::env(FRAGMENT)] && $::env(FRAGMENT) ne ""} {
  if {![file exists $::env(FRAGMENT)]} {
    lappend failures "no fragment of the forwarded clocks: $::env(FRAGMENT)"
  } elseif {[catch {source $::env(FRAGMENT)} message]} {
    lappend failures "the fragment $::env(FRAGMENT) does not read: $message"
  }
} else {
  dict for {clock figures} [dict get $flat forwarded] {
    lassign $figures port flat_arrivals ratio
    create_generated_clock -name $clock -source [get_pins u_block/clk] -divide_by $ratio [get_pins u_block/$port]
  }
}

# The top's margins apply to the fragment's clocks as well.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
puts ""
puts "Forwarded clocks at $tag in $mode mode, arrival at the pin in ps from the ideal edge, clk at u_block/clk $block_clk_latency"
puts [format "  %-12s %-6s %-5s %10s %10s %10s" clock edge delay flat model difference]
set forwarded_slacks [dict get $flat forwarded_slacks]
dict for {clock figures} [dict get $flat forwarded] {
  lassign $figures port flat_arrivals ratio
  set defined 0
  foreach defined_clock [all_clocks] {
    if {[get_name $defined_clock] eq $clock
        && [get_full_name [lindex [get_property $defined_clock sources] 0]] eq "u_block/$port"} {
      set defined 1
    }
  }
  if {!$defined} {
    lappend failures "no clock $clock is defined on u_block/$port"
    continue
  }
  foreach edge {rise rise fall fall} delay {early late early late} flat_arrival $flat_arrivals \
      model_arrival [edge_arrivals [get_pins u_block/$port] $clock] {
    set difference [expr {$model_arrival - $flat_arrival}]
    puts [format "  %-12s %-6s %-5s %10.1f %10.1f %+10.1f" $clock $edge $delay $flat_arrival $model_arrival $difference]
    if {abs($difference) > $optimism_limit} {
      lappend failures [format "%s %s %s arrival: the wrapper reads %+.1f ps against flat timing (limit %.0f)" \
        $clock $edge $delay $difference $optimism_limit]
    }
  }

  # The group's port delays now count from the forwarded clock. The model
  # launches and captures on every edge of clk, so where the clock is
  # divided the input paths get two cycles of clk for setup and the output
  # paths start one cycle of clk earlier, each with its hold edge back at
  # zero. Note that a hold multicycle moves the launch edge unless -end is
  # given, which on the inputs would move it by a whole cycle of the
  # forwarded clock.
  set name [dict get $forwarded_groups $clock]
  foreach {name reference budget inputs outputs} [select_groups $groups $name] {
    set input_ports [get_ports $inputs]
    set output_ports [get_ports $outputs]
    set_input_delay -clock $clock -max $budget $input_ports
    set_input_delay -clock $clock -min 0 $input_ports
    set_output_delay -clock $clock -max $budget $output_ports
    set_output_delay -clock $clock -min 0 $output_ports
    unset_path_exceptions -from $input_ports
    unset_path_exceptions -to $output_ports
    if {$ratio > 1} {
      set_multicycle_path $ratio -setup -end -from $input_ports
      set_multicycle_path [expr {$ratio - 1}] -hold -end -from $input_ports
      set_multicycle_path $ratio -setup -start -to $output_ports
      set_multicycle_path [expr {$ratio - 1}] -hold -start -to $output_ports
    }
  }
  puts ""
  puts "Port group $name against $clock at $tag, slack in ps"
  puts [format "  %-12s %-6s %-5s %10s %10s %10s" group side check flat model difference]
  compare "$name/$clock" [dict get $forwarded_slacks $clock] [dict get [group_slacks [select_groups $groups $name]] $name]
}

foreach {kind label} {data "data ports" reset "reset pins"} {
  puts [format "largest difference at %s, %s: %+.1f ps (%s)" $tag $label [dict get $largest $kind] \
    [dict get $largest_at $kind]]
}

# The reset pins' slack under the bounds of the mode's constraints, which
# ignore clock latency, comes from flat timing only.
dict for {pin slack} [dict get $flat bound_slacks] {
  puts [format "reset pin %s at %s: %.1f ps of slack under its %s ps bound without clock latency, from flat timing" \
    $pin $tag $slack [dict get $bounds $pin]]
}
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS model and forwarded clocks within $optimism_limit ps of flat timing at $tag in $mode mode"
