# Timing and power of a routed database at the typical corner, for the glitch
# measurement. STEP sdf extracts the wires and writes the SDF, the nets with
# their drivers and the mean clock arrival; STEP power reads the extraction
# again and writes each cell's power under one activity file.
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(OUT_DIR)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# LIBRARIES
# The typical libraries of each flavour that the database uses, dated as the
# flow's lists, and the macros' own views, which are typical only.
proc read_libraries {platform} {
  set block [ord::get_db_block]
  set flavors {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict set macros $name 1
    } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavor]} {
      dict set flavors $flavor 1
    } else {
      puts "FAIL cell $name of [$inst getName] is of no known flavour"
      exit 1
    }
  }
  foreach flavor [lsort [dict keys $flavors]] {
    set tag [dict get {R RVT L LVT SL SLVT SRAM SRAM} $flavor]
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${tag}_TT_nldm_{211120,220122,220123}.lib*]]
    if {[llength $files] != 5} {
      puts "FAIL [llength $files] typical libraries of flavour $flavor, expected 5"
      exit 1
    }
    foreach library $files {
      read_liberty $library
    }
  }
  foreach macro [lsort [dict keys $macros]] {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  puts "GLITCH flavours [lsort [dict keys $flavors]], macros [lsort [dict keys $macros]]"
}

if {![file exists $::env(DATABASE)]} {
  puts "FAIL no database $::env(DATABASE)"
  exit 1
}
read_db $::env(DATABASE)
read_libraries $platform

# BOUNDARY
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

if {$::env(STEP) eq "sdf"} {
  # EXTRACTION
  # The extraction reaches timing only through a SPEF read back.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/parasitics.spef
  read_spef $out_dir/parasitics.spef

  # The typical value of each triple is the mean of its early and late slews.
  write_sdf -no_timestamp -include_typ $out_dir/timing.sdf

  # CELLS, NETS AND DRIVERS
  set block [ord::get_db_block]
  set out [open $out_dir/cells.tsv w]
  puts $out "instance\tcell"
  foreach inst [$block getInsts] {
    puts $out "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $out
  set out [open $out_dir/nets.tsv w]
  puts $out "net\tdriver\tpin\tcell\tloads"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend driver [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]]
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend driver [list <input> [$bterm getName] port]
      } else {
        incr loads
      }
    }
    if {[llength $driver] == 0} {
      set driver [list [list <none> - -]]
    } elseif {[llength $driver] > 1} {
      puts "FAIL net [$net getName] has [llength $driver] drivers"
      exit 1
    }
    puts $out [join [list [$net getName] {*}[lindex $driver 0] $loads] "\t"]
  }
  close $out

  # CLOCK ARRIVAL
  # The mean arrival of clk at its registers, at which the constraints launch
  # the block's inputs.
  create_clock -name clk -period 1111 [get_ports clk]
  set_case_analysis 0 [get_ports test_mode]
  set_propagated_clock [all_clocks]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    puts "FAIL no register clock pins of clk"
    exit 1
  }
  set mean [expr {$total / $count}]
  set out [open $out_dir/clock_arrival.txt w]
  puts $out [format %.0f $mean]
  close $out
  puts [format "GLITCH clk arrives at %d register pins, %.1f ps on average" $count $mean]
  exit
}

# ACTIVITY
# Every net's pins, and the input ports, take the density and duty that the
# counting script found for the net.
read_spef $out_dir/parasitics.spef
set_cmd_units -time ps
set in [open $::env(ACTIVITY)]
gets $in header
if {$header ne "net\tdirection\tdensity\tduty"} {
  puts "FAIL $::env(ACTIVITY): unexpected header"
  exit 1
}
set nets 0
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] name direction density duty
  set net [get_nets $name]
  set pins [get_pins -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  if {$direction eq "input"} {
    set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
  } elseif {$direction eq "output"} {
    set_power_activity -pins [get_ports $name] -density $density -duty $duty
  }
  incr nets
}
close $in
puts "GLITCH activity of $nets nets from $::env(ACTIVITY)"

# A pin left without activity would count as idle, so every pin must have one.
with_output_to_variable annotation {report_activity_annotation -report_unannotated}
puts $annotation
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  puts "FAIL no count of unannotated pins"
  exit 1
}
if {$unannotated != 0} {
  puts "FAIL $unannotated pins have no activity"
  exit 1
}

# POWER
report_power -digits 6
report_power -instances [get_cells *] -format json -digits 9 > $::env(POWER)
puts "GLITCH power of every cell in $::env(POWER)"
