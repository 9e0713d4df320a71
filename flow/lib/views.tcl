# Hand-off views of a level, one corner a session
source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir
read_db $::env(VIEW_DB)

# Abstract, netlist and constraints
if {$corner eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.tmp
  write_verilog -remove_cells [list $tap_cell] $view_dir/$design.v.tmp
  read_timing_views
  if {$::env(VIEW_TREE)} { set ::clock_tree_built 1 }
  read_sdc $sdc
  write_sdc -no_timestamp $view_dir/$design.sdc.tmp
  foreach name [list $design.lef $design.v $design.sdc] {
    file rename -force $view_dir/$name.tmp $view_dir/$name
  }
  exit
}

# With several corners loaded, every view gets the slow clock to output,
# which hides hold at the top. So each session reads one corner's cells.
source $build/macros.tcl
foreach lib [concat $::env([string toupper $corner]_LIBS) $macro_libs] { read_liberty $lib }
# Hardened blocks inside the level, by their own views of this corner
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
  foreach lib $::env(VIEW_BLOCK_LIBS) { read_liberty $lib }
}

if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  set_parasitic_estimates
  estimate_parasitics -placement
}
if {$::env(VIEW_TREE)} { set ::clock_tree_built 1 }
if {[info exists ::env(VIEW_SDC)]} { set view_sdc $::env(VIEW_SDC) }
read_sdc $view_sdc
if {$::env(VIEW_TREE)} { set_propagated_clock [all_clocks] }

# The port loads were set after the parasitics, which are read once more so
# that the loads are timed
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} { read_spef $::env(VIEW_SPEF) }

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib.tmp
puts "[string totitle $corner] view: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# write_timing_model gives a clock's tree path as the arrival at the clock
# pin of the block whose registers are reached first or last, without that
# block's own insertion, and a chip's tree would be balanced to it. The
# arcs are rewritten with the insertion to every register, the blocks' own
# included, free of derates like the rest of the model.
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
  unset_timing_derate
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  set insertion {}
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set port [get_full_name [get_property [get_clocks $clock] sources]]
    } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge end_edge]} {
    } elseif {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late] && $edge eq $end_edge} {
      dict set insertion $port min_clock_tree_path $edge $early
      dict set insertion $port max_clock_tree_path $edge $late
    }
  }

  set model [open $view_dir/${design}_$corner.lib.tmp]
  set lines [split [read -nonewline $model] "\n"]
  close $model
  set model [open $view_dir/${design}_$corner.lib.tmp w]
  set pin ""
  set type ""
  set table ""
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(cell_rise|cell_fall)\(} $line -> table
    set edge [string range $table 5 end]
    if {[regexp {^(\s*values\(")[^"]*("\).*)$} $line -> head tail] && [dict exists $insertion $pin $type $edge]} {
      set line $head[format %.5f [dict get $insertion $pin $type $edge]]$tail
    }
    puts $model $line
  }
  close $model
}

# Supply pins. write_timing_model gives VDD and VSS as plain inputs, which a
# chip's timer takes for signals, so they are rewritten as supply pins at the
# corner's voltage, and every signal pin names them as its supplies.
set model [open $view_dir/${design}_$corner.lib.tmp]
set lines [split [read -nonewline $model] "\n"]
close $model
set supplies {VDD primary_power VSS primary_ground}
set supply_pins 0
set skip 0
set out {}
foreach line $lines {
  if {$skip} {
    if {[regexp {^\s*\}\s*$} $line]} { set skip 0 }
    continue
  }
  if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+);} $line -> indent voltage]} {
    lappend out $line "${indent}voltage_map (VDD, $voltage);" "${indent}voltage_map (VSS, 0.0);"
    continue
  }
  if {[regexp {^(\s*)pin\("(VDD|VSS)"\)\s*\{\s*$} $line -> indent supply]} {
    lappend out "${indent}pg_pin(\"$supply\") {" "${indent}  voltage_name : $supply;" \
      "${indent}  pg_type : [dict get $supplies $supply];" "${indent}}"
    incr supply_pins
    set skip 1
    continue
  }
  lappend out $line
  if {[regexp {^(\s*)pin\("[^"]+"\)\s*\{\s*$} $line -> indent]} {
    lappend out "${indent}  related_power_pin : VDD;" "${indent}  related_ground_pin : VSS;"
  }
}
if {$supply_pins != 2 || ![info exists voltage]} {
  error "$design $corner model: $supply_pins of 2 supply pins and [expr {[info exists voltage] ? {a} : {no}}] nominal voltage found"
}
set model [open $view_dir/${design}_$corner.lib.tmp w]
puts $model [join $out "\n"]
close $model
puts "[string totitle $corner] view: supply pins VDD at $voltage V and VSS"

file rename -force $view_dir/${design}_$corner.lib.tmp $view_dir/${design}_$corner.lib
