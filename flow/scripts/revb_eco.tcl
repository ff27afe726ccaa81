# ============================================================================
# revb_eco.tcl : revision B logic patched into revision A's routed database
# ============================================================================

source flow/scripts/setup.tcl
source flow/settings_route.tcl

if {![info exists ::env(REVB_START_ODB)]} {
  error "revb_eco.tcl: REVB_START_ODB is not set"
}
set start_odb  $::env(REVB_START_ODB)
set netlist_a  $flow_build/1_synth.v
set revb_build build/revb/flow
set netlist_b  $revb_build/1_synth.v
foreach file [list $start_odb $netlist_a $netlist_b] {
  if {![file exists $file]} {
    error "revb_eco.tcl: $file is missing"
  }
}
interp recursionlimit {} 100000

load_stage $start_odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# A cell's Liberty functions as expressions over the pin values, one per
# output, for bit-parallel simulation
proc output_expressions {master_name outputs} {
  set cell [sta::find_liberty_cell $master_name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "revb_eco.tcl: $master_name has no Liberty view"
  }
  set expressions {}
  foreach output $outputs {
    set function [[$cell find_liberty_port $output] function]
    if {$function eq ""} {
      error "revb_eco.tcl: $master_name/$output has no function"
    }
    set body [string map {* & + | ! ~} $function]
    regsub -all {[A-Z][A-Z0-9]*} $body {$value(&)} body
    lappend expressions $output "($body) & \$::simulation_mask"
  }
  return $expressions
}

# Kind, function name, signal inputs, outputs and output expressions
proc cell_info {master_name} {
  global cell_table
  if {[info exists cell_table($master_name)]} {
    return $cell_table($master_name)
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "revb_eco.tcl: no cell $master_name in the libraries"
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master_name {} function
  set classes {}
  if {[$master isBlock]} {
    set kind macro
  } elseif {[llength $outputs] == 0} {
    set kind physical
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]} {
    set kind sequential
  } elseif {[regexp {^(BUF|HB[0-9])} $master_name]} {
    set kind buffer
  } elseif {[regexp {^(INV|CKINV)} $master_name]} {
    set kind inverter
  } elseif {[string match TIELO* $master_name]} {
    set kind tie0
  } elseif {[string match TIEHI* $master_name]} {
    set kind tie1
  } else {
    set kind logic
    set classes [output_expressions $master_name $outputs]
  }
  set cell_table($master_name) [list $kind $function $inputs $outputs $classes]
  return $cell_table($master_name)
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Every netlist goes into the same tables under its own tag: master and
# connections of each cell, driver of each net, and the ports
proc net_name {text} {
  set text [string trim $text]
  if {[regexp {^1'[bh]([01])$} $text -> bit]} {
    return "<$bit>"
  }
  if {[string index $text 0] eq "\\"} {
    set text [string map {" \[" "\["} [string range $text 1 end]]
  }
  return [string trim $text]
}

proc add_cell {tag inst master_name connections} {
  global cells masters links drivers
  lassign [cell_info $master_name] kind function inputs outputs
  lappend cells($tag) $inst
  set masters($tag,$inst) $master_name
  set links($tag,$inst) $connections
  foreach {pin net} $connections {
    if {$pin in $outputs} {
      set drivers($tag,$net) [list $inst $pin]
    }
  }
}

proc read_netlist {tag file} {
  global ports
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {\(\*.*?\*\)} $text {} text
  set ports($tag) {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction msb lsb name]} {
      set name [net_name $name]
      if {$msb eq ""} {
        lappend ports($tag) $name $direction
      } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
          lappend ports($tag) "$name\[$bit\]" $direction
        }
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master_name inst body] ||
        $master_name in {module wire input output assign}} {
      continue
    }
    set connections {}
    foreach {-> pin value} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
      set value [string trim $value]
      if {[string index $value 0] eq "\{"} {
        set bits [split [string trim $value "{} "] ,]
        set bit [llength $bits]
        foreach item $bits {
          incr bit -1
          lappend connections "$pin\[$bit\]" [net_name $item]
        }
      } elseif {$value ne ""} {
        lappend connections $pin [net_name $value]
      }
    }
    add_cell $tag [net_name $inst] $master_name $connections
  }
}

proc unescape {name} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}

proc read_block {tag block} {
  global ports database_cells cells
  array unset ::masters $tag,*
  array unset ::links $tag,*
  array unset ::drivers $tag,*
  array unset ::values $tag,*
  array unset ::structures $tag,*
  set cells($tag) {}
  foreach inst [$block getInsts] {
    set name [unescape [$inst getName]]
    set database_cells($name) $inst
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lappend connections [[$iterm getMTerm] getName] [$net getName]
    }
    add_cell $tag $name [[$inst getMaster] getName] $connections
  }
  set ports($tag) {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    lappend ports($tag) [$bterm getName] $direction
    set ::port_nets($tag,[$bterm getName]) [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Every net gets its values under 4,096 random patterns, shared by name at
# registers, macros and ports, and an endpoint whose values differ between
# the netlists has changed. Half of the patterns set their inputs with a
# probability of 1/8, 7/8, 1/64 or 63/64, so that wide conjunctions and
# equality compares are exercised as well. A change that the patterns miss
# fails the formal check afterwards.
set simulation_bits 4096
set simulation_mask [expr {(1 << $simulation_bits) - 1}]
set simulation_groups {}
set offset 0
foreach {kind share} {plain 2048 and3 512 or3 512 and6 512 or6 512} {
  lappend simulation_groups $kind [expr {((1 << $share) - 1) << $offset}]
  incr offset $share
}
expr {srand(7)}

proc random_word {} {
  global simulation_bits
  set value 0
  for {set word 0} {$word < $simulation_bits / 32} {incr word} {
    set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
  }
  return $value
}

proc leaf_value {name} {
  global leaf_values simulation_groups
  if {![info exists leaf_values($name)]} {
    set words {}
    for {set index 0} {$index < 6} {incr index} {
      lappend words [random_word]
    }
    lassign $words w1 w2 w3 w4 w5 w6
    set value 0
    foreach {kind mask} $simulation_groups {
      switch $kind {
        plain {set bits $w1}
        and3  {set bits [expr {$w1 & $w2 & $w3}]}
        or3   {set bits [expr {$w1 | $w2 | $w3}]}
        and6  {set bits [expr {$w1 & $w2 & $w3 & $w4 & $w5 & $w6}]}
        or6   {set bits [expr {$w1 | $w2 | $w3 | $w4 | $w5 | $w6}]}
      }
      set value [expr {$value | ($bits & $mask)}]
    }
    set leaf_values($name) $value
  }
  return $leaf_values($name)
}

proc pin_net {tag inst pin} {
  global links
  set index [lsearch -exact $links($tag,$inst) $pin]
  if {$index < 0 || $index % 2} {
    return "<open>"
  }
  return [lindex $links($tag,$inst) [expr {$index + 1}]]
}

proc net_value {tag net} {
  global values drivers masters input_ports simulation_mask
  if {[info exists values($tag,$net)]} {
    return $values($tag,$net)
  }
  if {$net eq "<0>"} {
    return 0
  }
  if {$net eq "<1>"} {
    return $simulation_mask
  }
  if {$net eq "<open>"} {
    return [leaf_value "X:$tag"]
  }
  if {![info exists drivers($tag,$net)]} {
    if {[info exists input_ports($tag,$net)]} {
      set result [leaf_value "P:$input_ports($tag,$net)"]
    } else {
      set result [leaf_value "U:$tag:$net"]
    }
    set values($tag,$net) $result
    return $result
  }
  lassign $drivers($tag,$net) inst pin
  lassign [cell_info $masters($tag,$inst)] kind function inputs outputs expressions
  switch $kind {
    macro - sequential {
      set result [leaf_value "L:$inst/$pin"]
    }
    buffer {
      set result [net_value $tag [pin_net $tag $inst [lindex $inputs 0]]]
    }
    inverter {
      set result [expr {~[net_value $tag [pin_net $tag $inst [lindex $inputs 0]]] & $simulation_mask}]
    }
    tie0 {
      set result 0
    }
    tie1 {
      set result $simulation_mask
    }
    default {
      foreach input $inputs {
        set value($input) [net_value $tag [pin_net $tag $inst $input]]
      }
      set result [expr [dict get $expressions $pin]]
    }
  }
  set values($tag,$net) $result
  return $result
}

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Every net also gets a number for its gate structure down to registers,
# macros, ports and constants. Buffers and inverter pairs drop out, and
# inputs that a cell's function lets be exchanged are sorted, so sizing,
# repair buffers, clones and pin swaps keep a net's number. Equal numbers
# prove equal functions.
set structure_count 0

proc intern {key} {
  global structure_ids structure_keys structure_count
  if {![info exists structure_ids($key)]} {
    set structure_ids($key) [incr structure_count]
    set structure_keys($structure_count) $key
  }
  return $structure_ids($key)
}

proc invert {number} {
  global structure_keys
  if {[regexp {^INV\((\d+)\)$} $structure_keys($number) -> inner]} {
    return $inner
  }
  return [intern "INV($number)"]
}

proc truth_tables {expressions pins} {
  set rows [expr {1 << [llength $pins]}]
  set index 0
  foreach pin $pins {
    set pattern 0
    for {set row 0} {$row < $rows} {incr row} {
      if {($row >> $index) & 1} {
        set pattern [expr {$pattern | (1 << $row)}]
      }
    }
    set value($pin) $pattern
    incr index
  }
  set tables {}
  foreach {output expression} $expressions {
    lappend tables [expr {[expr $expression] & ((1 << $rows) - 1)}]
  }
  return $tables
}

proc symmetric_classes {master_name} {
  global symmetry
  if {[info exists symmetry($master_name)]} {
    return $symmetry($master_name)
  }
  lassign [cell_info $master_name] kind function inputs outputs expressions
  set tables [truth_tables $expressions $inputs]
  set classes {}
  foreach pin $inputs {
    set placed 0
    for {set index 0} {$index < [llength $classes]} {incr index} {
      set first [lindex $classes $index 0]
      set swapped [lmap name $inputs {
        expr {$name eq $pin ? $first : ($name eq $first ? $pin : $name)}
      }]
      if {[truth_tables $expressions $swapped] eq $tables} {
        lset classes $index end+1 $pin
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend classes [list $pin]
    }
  }
  set symmetry($master_name) $classes
  return $classes
}

proc net_structure {tag net} {
  global structures drivers masters input_ports
  if {[info exists structures($tag,$net)]} {
    return $structures($tag,$net)
  }
  if {$net eq "<0>" || $net eq "<1>"} {
    return [intern "C[string index $net 1]"]
  }
  if {$net eq "<open>"} {
    return [intern "X:$tag"]
  }
  if {![info exists drivers($tag,$net)]} {
    if {[info exists input_ports($tag,$net)]} {
      set number [intern "P:$input_ports($tag,$net)"]
    } else {
      set number [intern "U:$tag:$net"]
    }
    return [set structures($tag,$net) $number]
  }
  lassign $drivers($tag,$net) inst pin
  lassign [cell_info $masters($tag,$inst)] kind function inputs
  switch $kind {
    macro - sequential {
      set number [intern "L:$inst/$pin"]
    }
    buffer {
      set number [net_structure $tag [pin_net $tag $inst [lindex $inputs 0]]]
    }
    inverter {
      set number [invert [net_structure $tag [pin_net $tag $inst [lindex $inputs 0]]]]
    }
    tie0 {
      set number [intern C0]
    }
    tie1 {
      set number [intern C1]
    }
    default {
      set parts {}
      foreach class [symmetric_classes $masters($tag,$inst)] {
        lappend parts [lsort -integer [lmap input $class {net_structure $tag [pin_net $tag $inst $input]}]]
      }
      set number [intern "$function.$pin $parts"]
    }
  }
  return [set structures($tag,$net) $number]
}

# Register and latch data pins, clock-gate enables, macro inputs and output
# ports, each with the net on it
proc endpoints {tag} {
  global cells masters ports port_nets input_ports
  array unset input_ports $tag,*
  foreach {name direction} $ports($tag) {
    set net [expr {[info exists port_nets($tag,$name)] ? $port_nets($tag,$name) : $name}]
    if {$direction eq "input"} {
      set input_ports($tag,$net) $name
    }
  }
  set result {}
  foreach inst $cells($tag) {
    lassign [cell_info $masters($tag,$inst)] kind function inputs
    if {$kind eq "sequential"} {
      set pins [lmap pin $inputs {expr {$pin in {CLK SI SE} ? [continue] : $pin}}]
    } elseif {$kind eq "macro"} {
      set pins [lsearch -all -inline -not -exact $inputs clk]
    } else {
      continue
    }
    foreach pin $pins {
      set net [pin_net $tag $inst $pin]
      if {$net ne "<open>"} {
        dict set result $inst/$pin $net
      }
    }
  }
  foreach {name direction} $ports($tag) {
    if {$direction eq "output"} {
      dict set result port:$name [expr {[info exists port_nets($tag,$name)] ? $port_nets($tag,$name) : $name}]
    }
  }
  return $result
}

proc endpoint_values {tag} {
  set result {}
  dict for {key net} [endpoints $tag] {
    dict set result $key [net_value $tag $net]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------

set clock_start [clock seconds]
read_netlist A $netlist_a
read_netlist B $netlist_b
read_block D $block
set values_a [endpoint_values A]
set values_b [endpoint_values B]
set values_d [endpoint_values D]
puts "revb_eco.tcl: netlists and database read in [expr {[clock seconds] - $clock_start}] s"

# Scan outputs are stitched in the layout and tied off in both netlists
set changed {}
foreach key [dict keys $values_b] {
  if {[string match port:scan_out* $key]} {
    continue
  }
  if {![dict exists $values_a $key]} {
    error "revb_eco.tcl: revision B has the endpoint $key, which revision A lacks"
  }
  if {[dict get $values_a $key] != [dict get $values_b $key]} {
    lappend changed $key
  }
}
foreach key [dict keys $values_a] {
  if {![dict exists $values_b $key]} {
    error "revb_eco.tcl: revision B has lost the endpoint $key"
  }
}
set missing [lmap key $changed {expr {[dict exists $values_d $key] ? [continue] : $key}}]
if {[llength $missing]} {
  error "revb_eco.tcl: changed endpoints missing from the database: $missing"
}
set unlike_a [lmap key $changed {
  expr {[dict get $values_d $key] == [dict get $values_a $key] ? [continue] : $key}
}]
puts "revb_eco.tcl: [llength $changed] of [dict size $values_b] endpoints changed,\
  [llength $unlike_a] of them unlike revision A in the database"

# Endpoints that already differ from revision A in the database; with the
# final database of revision A there are none
set unlike_before {}
dict for {key value} $values_d {
  if {[dict exists $values_a $key] && $value != [dict get $values_a $key] &&
      ![string match port:scan_out* $key]} {
    lappend unlike_before $key
  }
}
puts "revb_eco.tcl: [llength $unlike_before] endpoints of the database differ from revision A"

# Database nets by structure. A net driven by a gate or a register is
# taken ahead of a buffered copy.
proc map_structures {} {
  global structures drivers masters structure_nets
  array unset structure_nets
  dict for {key net} [endpoints D] {
    net_structure D $net
  }
  foreach name [array names structures D,*] {
    set net [string range $name 2 end]
    set number $structures($name)
    set kind [expr {[info exists drivers(D,$net)] ? [lindex [cell_info $masters(D,[lindex $drivers(D,$net) 0])] 0] : ""}]
    if {![info exists structure_nets($number)] || ($kind ne "" && $kind ne "buffer")} {
      set structure_nets($number) $net
    }
  }
}
map_structures

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Revision A's setup slack at every register output, on placement
# parasitics, for the register buffers below
source flow/scripts/report_stage.tcl
estimate_parasitics -placement
read_mode func
set register_slack {}
foreach inst [$block getInsts] {
  lassign [cell_info [[$inst getMaster] getName]] kind function inputs outputs
  if {$kind ne "sequential"} {
    continue
  }
  foreach output $outputs {
    set pin [get_pins -quiet [$inst getName]/$output]
    if {[llength $pin]} {
      set slack [get_property $pin slack_max]
      if {$slack ne ""} {
        dict set register_slack [$inst getName]/$output $slack
      }
    }
  }
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_routing_layers -clock  $clock_min_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
  if {![info exists ::env(REVB_GUIDES)]} {
    error "revb_eco.tcl: the database has no global routes and REVB_GUIDES is not set"
  }
  read_guides $::env(REVB_GUIDES)
}
remove_fillers
global_route -start_incremental

set new_cells {}
set touched_nets {}
set cell_number 0

proc new_name {prefix} {
  global block cell_number
  while 1 {
    set name ${prefix}_[incr cell_number]
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
      return $name
    }
  }
}

proc new_cell {master_name} {
  global block new_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] [new_name revb_cell]]
  lappend new_cells $inst
  return $inst
}

proc new_net {} {
  global block touched_nets
  set net [odb::dbNet_create $block [new_name revb_net]]
  dict set touched_nets [$net getName] 1
  return $net
}

# A net loses its wires before its pins change
proc unroute {net} {
  global touched_nets
  dict set touched_nets [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Constants get a tie cell for each pin, as the flow's tie repair does
proc attach {term net_name} {
  global block touched_nets
  if {$net_name eq "<0>" || $net_name eq "<1>"} {
    set tie [new_cell [expr {$net_name eq "<0>" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]]
    set net [new_net]
    [$tie findITerm [lindex [cell_info [[$tie getMaster] getName]] 3 0]] connect $net
  } else {
    set net [$block findNet $net_name]
  }
  unroute $net
  $term connect $net
}

# A copy of revision B's gates for a net, down to registers, macros, ports
# and constants, reusing database nets of identical structure. Nets of
# equal simulated values are not reused, because the patterns miss rare
# differences (run 15).
proc realise {revb_net} {
  global built_nets drivers masters input_ports database_cells block
  if {[info exists built_nets($revb_net)]} {
    return $built_nets($revb_net)
  }
  if {$revb_net eq "<0>" || $revb_net eq "<1>"} {
    return $revb_net
  }
  set number [net_structure B $revb_net]
  if {[info exists ::structure_nets($number)]} {
    return [set built_nets($revb_net) $::structure_nets($number)]
  }
  if {![info exists drivers(B,$revb_net)]} {
    if {![info exists input_ports(B,$revb_net)]} {
      error "revb_eco.tcl: revision B's net $revb_net has no driver"
    }
    set net [[$block findBTerm $input_ports(B,$revb_net)] getNet]
    return [set built_nets($revb_net) [$net getName]]
  }
  lassign $drivers(B,$revb_net) revb_inst revb_pin
  lassign [cell_info $masters(B,$revb_inst)] kind function inputs outputs
  switch $kind {
    macro - sequential {
      if {![info exists database_cells($revb_inst)]} {
        error "revb_eco.tcl: $revb_inst of revision B is not in the database"
      }
      set net [[$database_cells($revb_inst) findITerm $revb_pin] getNet]
      if {$net eq "NULL"} {
        error "revb_eco.tcl: $revb_inst/$revb_pin drives no net in the database"
      }
      return [set built_nets($revb_net) [$net getName]]
    }
    buffer {
      return [set built_nets($revb_net) [realise [pin_net B $revb_inst [lindex $inputs 0]]]]
    }
    tie0 {
      return "<0>"
    }
    tie1 {
      return "<1>"
    }
  }
  set inst [new_cell $masters(B,$revb_inst)]
  foreach input $inputs {
    attach [$inst findITerm $input] [realise [pin_net B $revb_inst $input]]
  }
  foreach output $outputs {
    set output_net [pin_net B $revb_inst $output]
    if {$output_net ne "<open>"} {
      set net [new_net]
      [$inst findITerm $output] connect $net
      set built_nets($output_net) [$net getName]
    }
  }
  return $built_nets($revb_net)
}

# Nets merged into a buffer tree's root keep being found under their name
proc resolve {net_name} {
  global merged_nets
  while {[info exists merged_nets($net_name)]} {
    set net_name $merged_nets($net_name)
  }
  return $net_name
}

# Sinks and driver of a net
proc net_sinks {net} {
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return port:[$term getName]
  }
  return [unescape [[$term getInst] getName]]/[[$term getMTerm] getName]
}

proc is_new {inst} {
  return [string match revb_cell_* [$inst getName]]
}

proc buffer_input {driver} {
  if {$driver eq "NULL" || [$driver getNet] eq "NULL" || [[$driver getNet] getSigType] eq "CLOCK"} {
    return NULL
  }
  set inst [$driver getInst]
  lassign [cell_info [[$inst getMaster] getName]] kind function inputs
  if {$kind ne "buffer" || [is_new $inst]} {
    return NULL
  }
  return [$inst findITerm [lindex $inputs 0]]
}

# The net behind the repair buffers of a pin
proc net_root {term} {
  set net [$term getNet]
  while {[set input [buffer_input [net_driver $net]]] ne "NULL"} {
    set net [$input getNet]
  }
  return $net
}

# Sinks below a net through its buffers
proc tree_sinks {net} {
  set sinks {}
  foreach sink [net_sinks $net] {
    if {![string match *dbBTerm* $sink]} {
      set inst [$sink getInst]
      set output [lindex [cell_info [[$inst getMaster] getName]] 3 0]
      if {[buffer_input [$inst findITerm $output]] ne "NULL"} {
        lappend sinks {*}[tree_sinks [[$inst findITerm $output] getNet]]
        continue
      }
    }
    lappend sinks $sink
  }
  return $sinks
}

# The input of the largest buffer subtree above a pin whose sinks all take
# the same new function, so that the subtree keeps its buffers
proc subtree_input {term keys value} {
  while 1 {
    set input [buffer_input [net_driver [$term getNet]]]
    if {$input eq "NULL"} {
      return $term
    }
    foreach sink [tree_sinks [$term getNet]] {
      if {![string match *dbBTerm* $sink] && [is_new [$sink getInst]]} {
        return $term
      }
      set name [term_name $sink]
      if {![dict exists $keys $name] || [dict get $keys $name] != $value} {
        return $term
      }
    }
    set term $input
  }
}

proc term_of {key} {
  global block database_cells
  if {[string match port:* $key]} {
    return [$block findBTerm [string range $key 5 end]]
  }
  set slash [string last / $key]
  return [[set database_cells([string range $key 0 [expr {$slash - 1}]])] \
    findITerm [string range $key [expr {$slash + 1}] end]]
}

# ----------------------------------------------------------------------------
# Refusal
# ----------------------------------------------------------------------------

# Copies of revision B's gates behind the refusal would put about ten new
# gate levels after the forward decision, which arrives last in the pick
# stage (run 19). Instead the refusal and its companion signals, kept as
# nets in revision B's netlist, are built from the pick registers, and one
# gate joins each to revision A's nets that carry the signals it changes:
# the stage 4 handoff, the completion queue push, the UR push, the drop
# event, the main entry's leave and free signals. Those nets are found by
# their values in the database, in either polarity and in every copy, and
# each keeps its sinks and buffers. The formal check afterwards covers the
# result, so a net that only the patterns take for one of them fails there.
set refused_net   [realise u_req_path.u_pick.mem_refused]
set ur_push_net   [realise u_req_path.u_pick.refused_ur_push]
set may_leave_net [realise u_req_path.u_pick.refused_may_leave]
set drop_net      [realise u_req_path.u_pick.refused_drop]

# An inverted signal gets one inverter, made when a gate first needs it
proc source_net {source} {
  global inverted_nets
  if {![string match NOT:* $source]} {
    return $source
  }
  set net_name [string range $source 4 end]
  if {![info exists inverted_nets($net_name)]} {
    set inst [new_cell INVx2_ASAP7_75t_R]
    attach [$inst findITerm A] $net_name
    set net [new_net]
    [$inst findITerm Y] connect $net
    set inverted_nets($net_name) [$net getName]
  }
  return $inverted_nets($net_name)
}

# The gate takes the net's old driver and drives the net in its place.
# Sinks among the held cells stay with the old driver.
proc redrive {net_name held master_name pins} {
  global block
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "revb_eco.tcl: $net_name has no driver"
  }
  unroute $net
  set old_net [new_net]
  $driver disconnect
  $driver connect $old_net
  foreach sink [net_sinks $net] {
    if {![string match *dbBTerm* $sink] && [dict exists $held [unescape [[$sink getInst] getName]]]} {
      $sink disconnect
      $sink connect $old_net
    }
  }
  set inst [new_cell $master_name]
  foreach {pin source} $pins {
    attach [$inst findITerm $pin] [expr {$source eq "OLD" ? [$old_net getName] : [source_net $source]}]
  }
  [$inst findITerm Y] connect $net

  # In the old driver's place, so that the driver's load stays short
  lassign [[$driver getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::pinned_cells [$inst getName] 1
  return $inst
}

# Values of the database as it is now, for nets that gates have changed
proc live_value {net} {
  global live_values simulation_mask
  set name [$net getName]
  if {[info exists live_values($name)]} {
    return $live_values($name)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set result [leaf_value "U:D:$name"]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        set result [leaf_value "P:[$bterm getName]"]
      }
    }
    return [set live_values($name) $result]
  }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  lassign [cell_info [[$inst getMaster] getName]] kind function inputs outputs expressions
  switch $kind {
    macro - sequential {
      set result [leaf_value "L:[unescape [$inst getName]]/$pin"]
    }
    buffer {
      set result [live_value [[$inst findITerm [lindex $inputs 0]] getNet]]
    }
    inverter {
      set result [expr {~[live_value [[$inst findITerm [lindex $inputs 0]] getNet]] & $simulation_mask}]
    }
    tie0 {
      set result 0
    }
    tie1 {
      set result $simulation_mask
    }
    default {
      foreach input $inputs {
        set input_net [[$inst findITerm $input] getNet]
        set value($input) [expr {$input_net eq "NULL" ? [leaf_value "X:D"] : [live_value $input_net]}]
      }
      set result [expr [dict get $expressions $pin]]
    }
  }
  return [set live_values($name) $result]
}

proc net_depth {net} {
  global net_depths drivers masters
  if {[info exists net_depths($net)]} {
    return $net_depths($net)
  }
  set depth 0
  if {[info exists drivers(D,$net)]} {
    lassign $drivers(D,$net) inst
    lassign [cell_info $masters(D,$inst)] kind function inputs
    if {$kind ni {sequential macro}} {
      foreach input $inputs {
        set depth [expr {max($depth, [net_depth [pin_net D $inst $input]] + 1)}]
      }
    }
  }
  return [set net_depths($net) $depth]
}

set refused   [net_value B u_req_path.u_pick.mem_refused]
set ur_push   [net_value B u_req_path.u_pick.refused_ur_push]
set may_leave [net_value B u_req_path.u_pick.refused_may_leave]
set refused_drop [net_value B u_req_path.u_pick.refused_drop]
set main_valid [expr {~[net_value A [pin_net A {u_req_path.u_pick.main_valid$_SDFFE_PN0P_} QN]] & $simulation_mask}]
set out_free  [net_value A u_req_path.u_pick.out_free]
set fwd_valid [net_value A u_req_path.fwd_valid]
set push [expr {[net_value A {u_req_path.u_cfg_trap.g_entry[0].u_gate.enable}] |
                [net_value A {u_req_path.u_cfg_trap.g_entry[1].u_gate.enable}]}]
set ur_event   [net_value A [pin_net A {u_req_path.u_pick.ev_ur$_SDFF_PN0_} D]]
set drop_event [net_value A [pin_net A {u_req_path.u_pick.ev_drop$_SDFF_PN0_} D]]

# Revision A's value, revision B's value, and the gate for each polarity
set signals [list \
  handoff $fwd_valid [expr {$fwd_valid & ~$refused}] \
    [list AND2x2_ASAP7_75t_R [list A OLD B NOT:$refused_net]] \
    [list OR2x2_ASAP7_75t_R  [list A OLD B $refused_net]] \
  push $push [expr {$push | $ur_push}] \
    [list OR2x2_ASAP7_75t_R  [list A OLD B $ur_push_net]] \
    [list AND2x2_ASAP7_75t_R [list A OLD B NOT:$ur_push_net]] \
  ur_event $ur_event [expr {$ur_event | $ur_push}] \
    [list OR2x2_ASAP7_75t_R  [list A OLD B $ur_push_net]] \
    [list AND2x2_ASAP7_75t_R [list A OLD B NOT:$ur_push_net]] \
  drop_event $drop_event [expr {$drop_event | $refused_drop}] \
    [list OR2x2_ASAP7_75t_R  [list A OLD B $drop_net]] \
    [list AND2x2_ASAP7_75t_R [list A OLD B NOT:$drop_net]] \
  leave [expr {$out_free & $main_valid}] [expr {(($out_free & $main_valid) | $refused) & $may_leave}] \
    [list OA21x2_ASAP7_75t_R [list A1 OLD A2 $refused_net B $may_leave_net]] \
    [list AO21x1_ASAP7_75t_R [list A1 OLD A2 NOT:$refused_net B NOT:$may_leave_net]] \
  free $out_free [expr {($out_free | $refused) & $may_leave}] \
    [list OA21x2_ASAP7_75t_R [list A1 OLD A2 $refused_net B $may_leave_net]] \
    [list AO21x1_ASAP7_75t_R [list A1 OLD A2 NOT:$refused_net B NOT:$may_leave_net]]]

# Gate-driven nets of the database by value
set matches {}
foreach name [array names values D,*] {
  set net [string range $name 2 end]
  if {![info exists drivers(D,$net)]} {
    continue
  }
  set kind [lindex [cell_info $masters(D,[lindex $drivers(D,$net) 0])] 0]
  if {$kind in {buffer sequential macro tie0 tie1}} {
    continue
  }
  set value $values($name)
  foreach {signal value_a value_b positive negative} $signals {
    if {$value == $value_a} {
      lappend matches [list [net_depth $net] $net $signal 1 $value_a $value_b $positive]
    } elseif {$value == (~$value_a & $simulation_mask)} {
      lappend matches [list [net_depth $net] $net $signal 0 $value_a $value_b $negative]
    }
  }
}

# The gates that compute the leave and free signals keep revision A's
# nets, because the refusal overrides those signals after them anyway and
# a gate in front of them would lengthen the latest path of the stage
proc cone_cells {net} {
  global cone drivers masters
  if {![info exists drivers(D,$net)]} {
    return
  }
  lassign $drivers(D,$net) inst
  if {[dict exists $cone $inst]} {
    return
  }
  lassign [cell_info $masters(D,$inst)] kind function inputs
  if {$kind in {sequential macro}} {
    return
  }
  dict set cone $inst 1
  foreach input $inputs {
    cone_cells [pin_net D $inst $input]
  }
}
set cone {}
foreach match $matches {
  if {[lindex $match 2] in {leave free}} {
    cone_cells [lindex $match 1]
  }
}
set leave_cone $cone

# The free signal is the OR of the leave signal and an idle main entry.
# Its OR2 and the refusal gate merge into one OA31, which saves a gate
# level on the way to the clock-gate enables, so the leave gate leaves
# those OR2s alone.
set free_drivers {}
foreach match $matches {
  lassign $match depth net signal polarity
  if {$signal eq "free" && $polarity} {
    set inst [lindex $drivers(D,$net) 0]
    if {[regexp {^OR2x} $masters(D,$inst)]} {
      dict set free_drivers $inst 1
    }
  }
}
set absorbed_cells {}

# Other ORs that read the leave signal (the spare entry's gate enable)
# take it as OA21(leave, refused | rest, may_leave | rest), which holds
# because a refused request is always valid, and keeps their gate level
proc absorb_or {or_name leave_name} {
  global block refused_net may_leave_net absorbed_cells pinned_cells
  set old [$block findInst $or_name]
  set rest {}
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$iterm isOutputSignal] && [$net getName] ne $leave_name} {
      lappend rest [$net getName]
    }
  }
  set size [expr {[llength $rest] + 1}]
  set any_refused [new_cell OR${size}x2_ASAP7_75t_R]
  set any_leave [new_cell OR${size}x2_ASAP7_75t_R]
  foreach gate [list $any_refused $any_leave] source [list $refused_net $may_leave_net] {
    set pins [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $pins net_name [concat $source $rest] {
      attach $iterm $net_name
    }
    set net [new_net]
    [$gate findITerm Y] connect $net
  }
  set output [[$old findITerm Y] getNet]
  unroute $output
  set inst [new_cell OA21x2_ASAP7_75t_R]
  attach [$inst findITerm A1] $leave_name
  attach [$inst findITerm A2] [[[$any_refused findITerm Y] getNet] getName]
  attach [$inst findITerm B] [[[$any_leave findITerm Y] getNet] getName]
  lassign [$old getLocation] x y
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      unroute $net
      $iterm disconnect
    }
  }
  [$inst findITerm Y] connect $output
  lappend absorbed_cells [$old getName]
  odb::dbInst_destroy $old
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set pinned_cells [$inst getName] 1
  return $inst
}

proc absorb_free {net_name} {
  global block refused_net may_leave_net absorbed_cells pinned_cells
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  set old [$driver getInst]
  unroute $net
  set inst [new_cell OA31x2_ASAP7_75t_R]
  foreach {pin source} [list A1 [[[$old findITerm A] getNet] getName] A2 [[[$old findITerm B] getNet] getName] \
                             A3 $refused_net B1 $may_leave_net] {
    attach [$inst findITerm $pin] $source
  }
  lassign [$old getLocation] x y
  foreach iterm [$old getITerms] {
    set old_net [$iterm getNet]
    if {$old_net ne "NULL" && ![$old_net isSpecial]} {
      unroute $old_net
      $iterm disconnect
    }
  }
  [$inst findITerm Y] connect $net
  lappend absorbed_cells [$old getName]
  odb::dbInst_destroy $old
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set pinned_cells [$inst getName] 1
  return $inst
}

# From the registers outwards, so that a net which already reads changed
# nets and carries revision B's value gets no gate of its own. The gates
# of the leave and free signals also set a net that reads changed nets
# to revision B's value, because the refusal decides their value alone.
set refusal_gates {}
set pinned_cells {}
foreach match [lsort -integer -index 0 $matches] {
  lassign $match depth net signal polarity value_a value_b gate
  if {!$polarity} {
    set value_a [expr {~$value_a & $simulation_mask}]
    set value_b [expr {~$value_b & $simulation_mask}]
  }
  array unset live_values
  set value [live_value [$block findNet $net]]
  if {$value == $value_b} {
    continue
  }
  if {$signal eq "free" && [dict exists $free_drivers [lindex $drivers(D,$net) 0]]} {
    lappend refusal_gates [absorb_free $net]
    puts "revb_eco.tcl: free gate merged into the OR2 of $net"
    continue
  }
  set held [expr {$signal eq "leave" ? $free_drivers : ($signal eq "free" ? {} : $leave_cone)}]
  if {$signal eq "leave" && $polarity} {
    foreach sink [net_sinks [$block findNet $net]] {
      if {[string match *dbBTerm* $sink]} {
        continue
      }
      set sink_name [$sink getInst]
      set name [unescape [$sink_name getName]]
      if {![dict exists $held $name] && [regexp {^OR[2-4]x} [[$sink_name getMaster] getName]]} {
        set merged [absorb_or [$sink_name getName] $net]
        lappend refusal_gates $merged
        dict set held [$merged getName] 1
        puts "revb_eco.tcl: leave gate merged into the OR of $name"
      }
    }
  }
  set movable [lmap sink [net_sinks [$block findNet $net]] {
    expr {![string match *dbBTerm* $sink] && [dict exists $held [unescape [[$sink getInst] getName]]] ? [continue] : $sink}
  }]
  if {[llength $movable] == 0} {
    continue
  }
  lappend refusal_gates [redrive $net $held {*}$gate]
  puts "revb_eco.tcl: $signal gate on $net ([expr {$polarity ? "true" : "complement"}], depth $depth,\
    [expr {$value == $value_a ? "revision A's value" : "already reading changed nets"}])"
}
# The old drivers now drive one more pin, and in run 20 an OR3x1 on the
# latest path of the stage lost 13 ps to it, so each x1 driver takes x2
set resized_drivers 0
foreach gate $refusal_gates {
  set old_net [[$gate findITerm A[expr {[$gate findITerm A] eq "NULL" ? 1 : ""}]] getNet]
  set driver [net_driver $old_net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set larger [[ord::get_db] findMaster [regsub {x1_ASAP7} [[$inst getMaster] getName] {x2_ASAP7}]]
  if {[lindex [cell_info [[$inst getMaster] getName]] 0] in {logic inverter} &&
      $larger ne "NULL" && [$larger getName] ne [[$inst getMaster] getName]} {
    $inst swapMaster $larger
    incr resized_drivers
  }
}
set refusal_gate_names [lmap gate $refusal_gates {$gate getName}]
puts "revb_eco.tcl: refusal built with [llength $new_cells] cells, [llength $refusal_gates] of them on revision A's nets,\
  $resized_drivers old drivers sized up"

# The endpoints that still differ from revision B get copies of its gates
read_block D $block
set values_d [endpoint_values D]
map_structures
set changed_left [lmap key $changed {
  expr {[dict get $values_d $key] == [dict get $values_b $key] ? [continue] : $key}
}]
puts "revb_eco.tcl: [llength $changed_left] of [llength $changed] changed endpoints left for copies: $changed_left"

# Revision B's logic for every changed endpoint, built or found first, so
# that the pins move afterwards
set endpoints_b [endpoints B]
set targets {}
set key_nets {}
foreach key $changed_left {
  set value [dict get $values_b $key]
  dict set key_nets $key [realise [dict get $endpoints_b $key]]
  set term [term_of $key]
  set root [net_root $term]
  dict set targets [$root getName] $key $value
}

# Copies of a changed clock gate share its enable net and change with it
dict for {root keys} $targets {
  dict for {key value} $keys {
    if {![string match */ENA $key]} {
      continue
    }
    set old [dict get $values_d $key]
    foreach sink [tree_sinks [$block findNet $root]] {
      set name [term_name $sink]
      set inst_name [string range $name 0 [string last / $name]-1]
      if {[string match */ENA $name] && ![info exists masters(B,$inst_name)] &&
          [dict exists $values_d $name] && [dict get $values_d $name] == $old} {
        dict set targets $root $name $value
        dict set key_nets $name [dict get $key_nets $key]
      }
    }
  }
}

set orphan_nets {}
set orphan_cells {}
set redriven 0
set rewired 0
set redriven_nets {}
set moved_pins {}
dict for {root_name keys} $targets {
  set root [$block findNet $root_name]
  set new_values [lsort -unique [dict values $keys]]
  set sinks {}
  set new_sinks {}
  foreach sink [tree_sinks $root] {
    if {![string match *dbBTerm* $sink] && [is_new [$sink getInst]]} {
      lappend new_sinks $sink
    } else {
      lappend sinks [term_name $sink]
    }
  }
  set whole_tree [expr {[llength $new_values] == 1 && [llength [$root getBTerms]] == 0 &&
    [lsort $sinks] eq [lsort [dict keys $keys]]}]

  # A tree that feeds only pins of one new function keeps its buffers and
  # gets a new driver. New gates that read the old function move to the
  # old driver's own net.
  if {$whole_tree} {
    set net_name [resolve [dict get $key_nets [lindex [dict keys $keys] 0]]]
    if {$net_name eq $root_name} {
      continue
    }
    incr redriven
    lappend redriven_nets $root_name
    set driver [net_driver $root]
    unroute $root
    if {$driver ne "NULL"} {
      $driver disconnect
      if {[llength $new_sinks]} {
        set old_net [new_net]
        $driver connect $old_net
        foreach sink $new_sinks {
          set sink_net [$sink getNet]
          unroute $sink_net
          $sink disconnect
          $sink connect $old_net
          lappend orphan_nets [$sink_net getName]
        }
      } else {
        lappend orphan_cells [[$driver getInst] getName]
      }
    }
    if {$net_name eq "<0>" || $net_name eq "<1>"} {
      set tie [new_cell [expr {$net_name eq "<0>" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]]
      [$tie findITerm [lindex [cell_info [[$tie getMaster] getName]] 3 0]] connect $root
      continue
    }
    set net [$block findNet $net_name]
    if {[string match revb_net_* $net_name]} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $root
      }
      dict unset touched_nets $net_name
      odb::dbNet_destroy $net
      set merged_nets($net_name) $root_name
    } else {
      set buffer [new_cell BUFx2_ASAP7_75t_R]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $root
      unroute $net
    }
    continue
  }

  # Otherwise each pin moves on its own, with the buffers that feed it
  # and no other pin
  set moved_terms {}
  dict for {key value} $keys {
    set term [subtree_input [term_of $key] $keys $value]
    set net_name [resolve [dict get $key_nets $key]]
    if {[dict exists $moved_terms [term_name $term]] || [[$term getNet] getName] eq $net_name} {
      continue
    }
    dict set moved_terms [term_name $term] 1
    lappend moved_pins [term_name $term]
    incr rewired
    set old_net [$term getNet]
    unroute $old_net
    $term disconnect
    lappend orphan_nets [$old_net getName]
    attach $term $net_name
  }
}
puts "revb_eco.tcl: $redriven buffer trees with a new driver, $rewired pins or subtrees moved to new nets"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates whose outputs drive nothing any more are removed, back through
# their inputs. Registers, clock gates and macros stay.
proc cell_dead {inst} {
  lassign [cell_info [[$inst getMaster] getName]] kind
  if {$kind ni {logic buffer inverter tie0 tie1} || [is_new $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_sinks [$iterm getNet]]]} {
      return 0
    }
  }
  return 1
}

foreach net_name $orphan_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lappend orphan_cells [[$driver getInst] getName]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $net_name
    odb::dbNet_destroy $net
  }
}

set removed_cells $absorbed_cells
while {[llength $orphan_cells]} {
  set orphan_cells [lassign $orphan_cells name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![cell_dead $inst]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
      unroute $net
    }
  }
  lappend removed_cells $name
  odb::dbInst_destroy $inst
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend orphan_cells [[$driver getInst] getName]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
}
global_connect

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that drive its inputs and
# of those its output drives, new cells counted once they have a place
proc term_centre {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
  } else {
    set inst [$term getInst]
    if {[$inst getPlacementStatus] eq "NONE"} {
      return {}
    }
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $pinned_cells [$inst getName]]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set others [net_sinks $net]
      } else {
        set others [concat [net_driver $net] [lmap bterm [$net getBTerms] {
          expr {[$bterm getIoType] eq "OUTPUT" ? [continue] : $bterm}}]]
      }
      foreach other $others {
        if {$other ne "NULL" && ![string match *dbBTerm* $other] && [$other getInst] eq $inst} {
          continue
        }
        if {$other ne "NULL" && [llength [set point [term_centre $other]]]} {
          lappend points $point
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x / [llength $points] - [$master getWidth] / 2}] \
      [expr {$y / [llength $points] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
set wanted {}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "revb_eco.tcl: [$inst getName] connects to no placed cell"
  }
  dict set wanted [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# The copied gates come at the sizes of revision B's synthesis, and they
# read register outputs and nets that were sized for revision A's loads.
# In run 17 a pick register's SDFHx1 drove 12.9 fF of new wire (180 ps),
# and the route stage then split a 24-pin enable net behind a new weak
# gate with a BUFx2 (142 ps). Here the new gates are buffered from the
# registers and sized on placement parasitics, while every cell of
# revision A keeps its size.
source flow/scripts/report_stage.tcl
set revb_setup_margin     50
set register_buffer_cell  BUFx4f_ASAP7_75t_R
set register_buffer_reach 30
set register_buffer_slack 150

proc new_cell_nets {} {
  global new_cells
  set nets {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# Worst setup slack at the slow corner over the changed endpoints
proc changed_slack {} {
  global changed
  set worst 1e30
  foreach key $changed {
    if {[string match port:* $key]} {
      set pin [get_ports [string range $key 5 end]]
    } else {
      set pin [get_pins $key]
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

estimate_parasitics -placement
read_mode func
set setup_unsized [changed_slack]
# Register outputs that drive new gates far away, or whose revision A
# paths are short of slack, get a buffer of their own beside the register,
# so that the register's old paths see one small load. In run 20 the mem
# bit of the main entry drove the refusal gates unbuffered and lost 40 ps
# on its revision A path (99 ps of slack at placement parasitics), while a
# buffer on every register cost the mse bits' new paths 65 ps (over 450 ps
# of slack).
set register_buffers 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [is_new [$driver getInst]] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  if {[lindex [cell_info [[[$driver getInst] getMaster] getName]] 0] ni {sequential macro}} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set load_iterm NULL
  set reach 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_new [$iterm getInst]]} {
      set load_iterm $iterm
      lassign [$iterm getAvgXY] found x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
      lappend loads [get_pins [unescape [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  set output_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  if {[llength $loads] == 0 || ($reach < $register_buffer_reach * [$block getDbUnitsPerMicron] &&
      [dict exists $register_slack $output_name] &&
      [dict get $register_slack $output_name] > $register_buffer_slack)} {
    continue
  }
  set driver_pin [get_pins [unescape [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
  set buffer_name [new_name revb_cell]
  insert_buffer -buffer_cell $register_buffer_cell -net [get_full_name [get_nets -of_objects $driver_pin]] \
    -load_pins $loads \
    -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] \
    -buffer_name $buffer_name -net_name [new_name revb_net]
  # The resizer may add a number to the name, so the buffer is found as
  # the new driver of a load
  set buffer [[net_driver [$load_iterm getNet]] getInst]
  if {![string match ${buffer_name}* [$buffer getName]]} {
    error "revb_eco.tcl: no buffer $buffer_name in front of [term_name $load_iterm]"
  }
  lappend new_cells $buffer
  incr register_buffers
}
estimate_parasitics -placement
set setup_buffered [changed_slack]

# Then the new cells, and the old gates on their nets, are repaired. The
# resizer stops on a buffer in front of a held cell (RSZ-3006) or a pin
# swap on a held net (ODB-0372), so every net with a held cell is held
# too. Registers and clock gates are held, because their clock pins
# belong to the frozen tree.
set free_cells {}
foreach net [new_cell_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_new $inst] || [lindex [cell_info [[$inst getMaster] getName]] 0] ne "sequential"} {
      dict set free_cells [$inst getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $free_cells [$inst getName]]}]
}
set held_nets 0
foreach net [$block getNets] {
  set held 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      set held 1
      break
    }
  }
  $net setDoNotTouch $held
  incr held_nets $held
}
repair_design -slew_margin 20 -max_utilization $max_utilization
repair_timing -setup -setup_margin $revb_setup_margin -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -max_utilization $max_utilization
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Repair buffers in front of a refusal gate are taken out again. On
# placement parasitics repair put two BUFx3 in front of the spare0 enable
# gate, which cost 33 ps once extracted (run 20), and without buffering
# the refusal cone's loads slowed revision A's enable paths by 57 ps (run 21).
set refusal_buffers {}
foreach name $refusal_gate_names {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "revb_eco.tcl: refusal gate $name is gone after repair"
  }
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set driver [net_driver $net]
    set chain {}
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[dict exists $placed_before [$inst getName]] || [is_new $inst] ||
          [lindex [cell_info [[$inst getMaster] getName]] 0] ne "buffer"} {
        break
      }
      lappend chain [$inst getName]
      set driver [net_driver [[$inst findITerm A] getNet]]
    }

    # Only on the input from revision A's logic, since the refusal nets
    # fan out to several gates and need their buffers
    if {$driver ne "NULL" && [dict exists $placed_before [[$driver getInst] getName]] &&
        ![is_new [$driver getInst]]} {
      foreach buffer $chain {
        dict set refusal_buffers $buffer 1
      }
    }
  }
}
set refusal_buffers [dict keys $refusal_buffers]
if {[llength $refusal_buffers]} {
  # remove_buffers strips every buffer when a name does not match
  if {[llength [get_cells $refusal_buffers]] != [llength $refusal_buffers]} {
    error "revb_eco.tcl: repair buffers $refusal_buffers not all found"
  }
  remove_buffers {*}$refusal_buffers
}
puts "revb_eco.tcl: [llength $refusal_buffers] repair buffers removed in front of refusal gates: $refusal_buffers"
set setup_sized [changed_slack]
set setup_design [sta::worst_slack -scene WC -max]

# Repair may add buffers and remove new cells, so the new cells are found
# again by name
set new_cells [lmap inst [$block getInsts] {
  expr {[dict exists $placed_before [$inst getName]] ? [continue] : $inst}
}]
foreach net [new_cell_nets] {
  unroute $net
}
puts [format "revb_eco.tcl: changed endpoints' setup %.1f ps as copied, %.1f ps with %d register\
  buffers, %.1f ps sized (design %.1f ps), %d new cells" $setup_unsized $setup_buffered \
  $register_buffers $setup_sized $setup_design [llength $new_cells]]

# Only the new and resized cells move in legalisation
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      ![[$inst getMaster] isBlock] &&
      [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set legalised [expr {![catch {detailed_placement} message]}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
if {!$legalised} {
  error "revb_eco.tcl: legalisation with the old cells locked failed: $message"
}

set displacement_max 0
set displacement_sum 0
foreach inst $new_cells {
  if {![dict exists $wanted [$inst getName]]} {
    continue
  }
  lassign [dict get $wanted [$inst getName]] x y
  lassign [$inst getLocation] x_now y_now
  set distance [expr {abs($x_now - $x) + abs($y_now - $y)}]
  set displacement_sum [expr {$displacement_sum + $distance}]
  set displacement_max [expr {max($displacement_max, $distance)}]
}
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] &&
      [dict get $placed_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend moved_cells $name
  }
}

set reroute {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend reroute $net
  unroute $net
}

file mkdir $revb_build/reports
global_route -end_incremental -allow_congestion \
  -congestion_report_file $revb_build/reports/9_revb_congestion.rpt

write_db $revb_build/9_revb_placed.odb
write_guides $revb_build/9_revb_placed.guide
write_verilog $revb_build/9_revb_placed.v

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Every endpoint of the patched database against revision B. Those that
# differed from revision A before the ECO are counted apart.
read_block D $block
set values_after [endpoint_values D]
set unlike_b {}
set unlike_b_new {}
dict for {key value} $values_b {
  if {[string match port:scan_out* $key]} {
    continue
  }
  if {![dict exists $values_after $key] || [dict get $values_after $key] != $value} {
    lappend unlike_b $key
    if {$key ni $unlike_before} {
      lappend unlike_b_new $key
    }
  }
}

set report [open $revb_build/reports/9_revb_eco.rpt w]
puts $report "## summary"
puts $report [format "%-28s %12s" figure value]
puts $report [format "%-28s %12d" endpoints [dict size $values_b]]
puts $report [format "%-28s %12d" endpoints_changed [llength $changed]]
puts $report [format "%-28s %12d" endpoints_unlike_a_before [llength $unlike_before]]
puts $report [format "%-28s %12d" endpoints_unlike_b_after [llength $unlike_b]]
puts $report [format "%-28s %12d" endpoints_unlike_b_new [llength $unlike_b_new]]
puts $report [format "%-28s %12d" cells_added [llength $new_cells]]
puts $report [format "%-28s %12d" cells_removed [llength $removed_cells]]
puts $report [format "%-28s %12d" cells_moved [llength $moved_cells]]
puts $report [format "%-28s %12d" nets_rerouted [llength $reroute]]
puts $report [format "%-28s %12.1f" setup_changed_unsized_ps $setup_unsized]
puts $report [format "%-28s %12.1f" setup_changed_sized_ps $setup_sized]
puts $report [format "%-28s %12.1f" setup_design_sized_ps $setup_design]
puts $report [format "%-28s %12.2f" displacement_max_um [expr {double($displacement_max) / $units}]]
puts $report [format "%-28s %12.2f" displacement_mean_um \
  [expr {[dict size $wanted] ? double($displacement_sum) / $units / [dict size $wanted] : 0.0}]]
puts $report ""
puts $report "## changed endpoints"
foreach key $changed {
  puts $report $key
}
puts $report ""
puts $report "## nets with a new driver"
foreach name $redriven_nets {
  puts $report $name
}
puts $report ""
puts $report "## pins moved to new nets"
foreach name $moved_pins {
  puts $report $name
}
puts $report ""
puts $report "## removed cells"
foreach name $removed_cells {
  puts $report $name
}
puts $report ""
puts $report "## endpoints unlike revision B after the ECO"
foreach key $unlike_b {
  puts $report "$key[expr {$key in $unlike_b_new ? " new" : ""}]"
}
close $report
puts [exec sed -n {1,/^$/p} $revb_build/reports/9_revb_eco.rpt]

if {[llength $unlike_b_new]} {
  error "revb_eco.tcl: [llength $unlike_b_new] endpoints differ from revision B after the ECO"
}
