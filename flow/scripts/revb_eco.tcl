# ============================================================================
# revb_eco.tcl : revision B as a metal-only change on spare cells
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

# Revision A's setup timing, on its extracted parasitics where they are
# given, for the refusal's pins below
source flow/scripts/report_stage.tcl
estimate_parasitics -placement
if {[info exists ::env(REVB_START_SPEF)]} {
  read_spef -corner WC $::env(REVB_START_SPEF)
}
read_mode func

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
global_route -start_incremental

# ----------------------------------------------------------------------------
# Spare masters
# ----------------------------------------------------------------------------

# Revision A's spare cells, free while their output drives no net. Spare
# ties keep driving the inputs of the spares that stay free.
set spare_pool {}
set spare_ties {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  lassign [cell_info $master_name] kind function inputs outputs
  if {$kind eq "tie0"} {
    lappend spare_ties $inst
  } elseif {$kind ne "sequential" && [[$inst findITerm [lindex $outputs 0]] getNet] eq "NULL"} {
    dict lappend spare_pool $master_name $inst
  }
}
set spare_masters [dict keys $spare_pool]
puts "revb_eco.tcl: [llength [concat {*}[dict values $spare_pool]]] free spares of\
  [llength $spare_masters] masters, [llength $spare_ties] spare ties"

# The nearest cell of a list, with its distance
proc nearest {insts x y} {
  set best NULL
  set best_distance 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A spare pin leaves its tie. Spares and their tie nets are dont_touch,
# which the database enforces on every connection, so the flag is lifted
# for the change: the used spare keeps it off, the tie net gets it back.
proc take_spare_pin {iterm} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    unroute $net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
  }
}

proc spare_count {master_name} {
  global spare_pool
  return [expr {[dict exists $spare_pool $master_name] ? [llength [dict get $spare_pool $master_name]] : 0}]
}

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
    set net_name $::structure_nets($number)
    if {![info exists drivers(D,$net_name)] ||
        [lindex [cell_info $masters(D,[lindex $drivers(D,$net_name) 0])] 0] in {sequential macro} ||
        $::reuse_logic_nets} {
      return [set built_nets($revb_net) $net_name]
    }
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

# The refusal reads registers only. Revision A's gates of the same
# structure lie on its own late paths and drive large loads (run 23: a
# reused AND2 of revision A took 118 ps in the refusal). The later copies
# reuse them, because copies from the registers outgrow the spares.
set reuse_logic_nets 0
set refused_net   [realise u_req_path.u_pick.mem_refused]
set ur_push_net   [realise u_req_path.u_pick.refused_ur_push]
set may_leave_net [realise u_req_path.u_pick.refused_may_leave]
set drop_net      [realise u_req_path.u_pick.refused_drop]
set reuse_logic_nets 0

# The ID read select reuses revision A's address decode, so that the
# address registers take no load from afar
set reuse_logic_nets 1
set revision_net  [realise u_reg_file.revision_read]
set reuse_logic_nets 0

# An inverted signal gets one inverter, made when a gate first needs it
proc source_net {source} {
  global inverted_nets
  if {![string match NOT:* $source]} {
    return $source
  }
  set net_name [string range $source 4 end]
  if {![info exists inverted_nets($net_name)]} {
    set inst [new_cell INVx2_ASAP7_75t_SL]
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

  # In the old driver's place, so that the driver's load stays short
  lassign [[$driver getInst] getLocation] x y
  foreach {pin source} $pins {
    attach [$inst findITerm $pin] [expr {$source eq "OLD" ? [$old_net getName] : [gate_source $source $x $y]}]
  }
  [$inst findITerm Y] connect $net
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

# The revision's low bit is set at its read data register by the ID read
# select. A copy of the read multiplexer for that bit took ten levels of
# spares from the register file's address (run 23: -184.8 ps). The
# register file lies far from the SLVT groups, so its gate is an RVT spare
# of the general group.
set revision_read [net_value B u_reg_file.revision_read]
set rdata_low     [net_value A [pin_net A {u_reg_file.access_rdata[0]$_DFF_P_} D]]

# The event registers reset synchronously, and synthesis folds the reset
# into their data nets. Their gates therefore take the refusal signal
# qualified by the core reset (test_mode ? rst_n : third stage), found in
# the database by its value.
set third_stage [expr {~[net_value A [pin_net A {u_core_reset.third_stage$_DFF_P_} QN]] & $simulation_mask}]
set test_mode [leaf_value P:test_mode]
set core_reset [expr {($test_mode & [leaf_value P:rst_n]) | (~$test_mode & $third_stage & $simulation_mask)}]
set core_reset_net ""
foreach name [lsort [array names values D,*]] {
  if {$values($name) == $core_reset} {
    set net [string range $name 2 end]
    if {[info exists drivers(D,$net)] &&
        [lindex [cell_info $masters(D,[lindex $drivers(D,$net) 0])] 0] ni {buffer sequential macro}} {
      set core_reset_net $net
      break
    }
  }
}
if {$core_reset_net eq ""} {
  error "revb_eco.tcl: no database net carries the core reset"
}
puts "revb_eco.tcl: core reset found on $core_reset_net"

# The core reset's net drives a buffer tree across the core. A gate takes
# the reset from the tree's net whose driver is nearest (run 24: the
# tree's root took 214 ps with the event gates' wires on it).
proc buffer_tree_nets {net} {
  set nets [list $net]
  foreach sink [net_sinks $net] {
    if {[string match *dbBTerm* $sink]} {
      continue
    }
    set inst [$sink getInst]
    set output [lindex [cell_info [[$inst getMaster] getName]] 3 0]
    if {[buffer_input [$inst findITerm $output]] ne "NULL"} {
      lappend nets {*}[buffer_tree_nets [[$inst findITerm $output] getNet]]
    }
  }
  return $nets
}
set core_reset_nets [lmap net [buffer_tree_nets [$block findNet $core_reset_net]] {$net getName}]
puts "revb_eco.tcl: core reset tree of [llength $core_reset_nets] nets"

proc gate_source {source x y} {
  global core_reset_net core_reset_nets block
  set prefix [expr {[string match NOT:* $source] ? "NOT:" : ""}]
  if {[string range $source [string length $prefix] end] ne $core_reset_net} {
    return [source_net $source]
  }
  set best ""
  set best_distance 0
  foreach net_name $core_reset_nets {
    lassign [[[net_driver [$block findNet $net_name]] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net_name
      set best_distance $distance
    }
  }
  return [source_net $prefix$best]
}

# Revision A's value, revision B's value, and the gate for each polarity
set signals [list \
  handoff $fwd_valid [expr {$fwd_valid & ~$refused}] \
    [list AND2x2_ASAP7_75t_SL [list A OLD B NOT:$refused_net]] \
    [list OR2x2_ASAP7_75t_SL  [list A OLD B $refused_net]] \
  push $push [expr {$push | $ur_push}] \
    [list OR2x2_ASAP7_75t_SL  [list A OLD B $ur_push_net]] \
    [list AND2x2_ASAP7_75t_SL [list A OLD B NOT:$ur_push_net]] \
  ur_event $ur_event [expr {$ur_event | ($ur_push & $core_reset)}] \
    [list AO21x1_ASAP7_75t_SL [list A1 $ur_push_net A2 $core_reset_net B OLD]] \
    [list OA21x2_ASAP7_75t_SL [list A1 NOT:$ur_push_net A2 NOT:$core_reset_net B OLD]] \
  drop_event $drop_event [expr {$drop_event | ($refused_drop & $core_reset)}] \
    [list AO21x1_ASAP7_75t_SL [list A1 $drop_net A2 $core_reset_net B OLD]] \
    [list OA21x2_ASAP7_75t_SL [list A1 NOT:$drop_net A2 NOT:$core_reset_net B OLD]] \
  leave [expr {$out_free & $main_valid}] [expr {(($out_free & $main_valid) | $refused) & $may_leave}] \
    [list OA21x2_ASAP7_75t_SL [list A1 OLD A2 $refused_net B $may_leave_net]] \
    [list AO21x1_ASAP7_75t_SL [list A1 OLD A2 NOT:$refused_net B NOT:$may_leave_net]] \
  free $out_free [expr {($out_free | $refused) & $may_leave}] \
    [list OA21x2_ASAP7_75t_SL [list A1 OLD A2 $refused_net B $may_leave_net]] \
    [list AO21x1_ASAP7_75t_SL [list A1 OLD A2 NOT:$refused_net B NOT:$may_leave_net]] \
  revision $rdata_low [expr {$rdata_low | $revision_read}] \
    [list OR2x2_ASAP7_75t_R   [list A OLD B $revision_net]] \
    [list AND2x2_ASAP7_75t_R  [list A OLD B NOT:$revision_net]]]

# The gate that takes an inverter's place on a net of that signal and
# polarity computes the complement of the gate above
set inverted_gates [list \
  handoff,1    [list NAND2x1_ASAP7_75t_SL [list A OLD B NOT:$refused_net]] \
  handoff,0    [list NOR2x1_ASAP7_75t_SL  [list A OLD B $refused_net]] \
  push,1       [list NOR2x1_ASAP7_75t_SL  [list A OLD B $ur_push_net]] \
  push,0       [list NAND2x1_ASAP7_75t_SL [list A OLD B NOT:$ur_push_net]] \
  ur_event,1   [list AOI21x1_ASAP7_75t_SL [list A1 $ur_push_net A2 $core_reset_net B OLD]] \
  ur_event,0   [list OAI21x1_ASAP7_75t_SL [list A1 NOT:$ur_push_net A2 NOT:$core_reset_net B OLD]] \
  drop_event,1 [list AOI21x1_ASAP7_75t_SL [list A1 $drop_net A2 $core_reset_net B OLD]] \
  drop_event,0 [list OAI21x1_ASAP7_75t_SL [list A1 NOT:$drop_net A2 NOT:$core_reset_net B OLD]] \
  leave,1      [list OAI21x1_ASAP7_75t_SL [list A1 OLD A2 $refused_net B $may_leave_net]] \
  leave,0      [list AOI21x1_ASAP7_75t_SL [list A1 OLD A2 NOT:$refused_net B NOT:$may_leave_net]] \
  free,1       [list OAI21x1_ASAP7_75t_SL [list A1 OLD A2 $refused_net B $may_leave_net]] \
  free,0       [list AOI21x1_ASAP7_75t_SL [list A1 OLD A2 NOT:$refused_net B NOT:$may_leave_net]] \
  revision,1   [list NOR2x1_ASAP7_75t_R   [list A OLD B $revision_net]] \
  revision,0   [list NAND2x1_ASAP7_75t_R  [list A OLD B NOT:$revision_net]]]
set replace_drive_max 6
set replace_span_max  30.0

# Bounding box half-perimeter of a net's cells, in um
proc net_span {net} {
  global block
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) /
                double([$block getDbUnitsPerMicron])}]
}

# A gate of the change takes the place of a buffer or inverter of revision
# A, whose output it drives. The old cell stays with its input on the net
# and its output open.
proc replace_driver {old input_net spec} {
  global pinned_cells
  lassign $spec master_name pins
  set output_pin [lindex [cell_info [[$old getMaster] getName]] 3 0]
  set output [[$old findITerm $output_pin] getNet]
  unroute $output
  [$old findITerm $output_pin] disconnect
  set inst [new_cell $master_name]
  lassign [$old getLocation] x y
  foreach {pin source} $pins {
    attach [$inst findITerm $pin] [expr {$source eq "OLD" ? $input_net : [gate_source $source $x $y]}]
  }
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set pinned_cells [$inst getName] 1
  return $inst
}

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
# Its OR2 and the refusal gate merge into one gate level on the way to
# the clock-gate enables, so the leave gate leaves those OR2s alone. A merged gate of revision A stays in its place with
# its output open, because a metal-only change removes no cell.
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
proc absorb_or {or_name leave_name or_master} {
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
  if {![string match OR${size}x* $or_master]} {
    error "revb_eco.tcl: $or_master does not take the $size inputs of $or_name"
  }
  set any_refused [new_cell $or_master]
  set any_leave [new_cell $or_master]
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
  set inst [new_cell OA21x2_ASAP7_75t_SL]
  attach [$inst findITerm A1] $leave_name
  attach [$inst findITerm A2] [[[$any_refused findITerm Y] getNet] getName]
  attach [$inst findITerm B] [[[$any_leave findITerm Y] getNet] getName]
  lassign [$old getLocation] x y
  [$old findITerm Y] disconnect
  [$inst findITerm Y] connect $output
  lappend absorbed_cells [$old getName]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set pinned_cells [$inst getName] 1
  return $inst
}

# The leave signal arrives last, so it takes an OA21 input of its own and
# the refusal joins the idle input in an OR2 ahead of it: an OA31 with
# the leave signal on its three-high stack cost a pick gate enable 16 ps
# (run 24 base at global route)
proc absorb_free {net_name} {
  global block refused_net may_leave_net absorbed_cells pinned_cells
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  set old [$driver getInst]
  unroute $net
  set inputs [list [[[$old findITerm A] getNet] getName] [[[$old findITerm B] getNet] getName]]
  set slacks [lmap pin {A B} {get_property [get_pins [$old getName]/$pin] slack_max}]
  if {[lindex $slacks 1] < [lindex $slacks 0]} {
    set inputs [lreverse $inputs]
  }
  lassign $inputs late early
  set any [new_cell OR2x2_ASAP7_75t_SL]
  attach [$any findITerm A] $early
  attach [$any findITerm B] $refused_net
  set any_net [new_net]
  [$any findITerm Y] connect $any_net
  set inst [new_cell OA21x2_ASAP7_75t_SL]
  foreach {pin source} [list A1 $late A2 [$any_net getName] B $may_leave_net] {
    attach [$inst findITerm $pin] $source
  }
  lassign [$old getLocation] x y
  [$old findITerm Y] disconnect
  [$inst findITerm Y] connect $net
  lappend absorbed_cells [$old getName]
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
set handoff_nets {}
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
      if {[dict exists $held $name] || ![regexp {^OR([2-4])x} [[$sink_name getMaster] getName] -> size]} {
        continue
      }
      set or_master [lsearch -inline -glob [lmap master_name [list OR${size}x2_ASAP7_75t_SL OR${size}x1_ASAP7_75t_SL] {
        expr {[spare_count $master_name] >= 2 ? $master_name : [continue]}
      }] *]
      if {$or_master ne ""} {
        set merged [absorb_or [$sink_name getName] $net $or_master]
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

  # Buffers and inverters on the net take the gate's function in their
  # own place, so that the gate adds no level to the latest path of the
  # stage. Strong buffers and buffers on a long wire keep their drive, and
  # the gate goes in front: an OR2x2 in place of a BUFx6f on a 72 um wire
  # took 54 ps and slowed the next buffer by 30 ps (run 25, np_credit).
  set rest {}
  foreach sink $movable {
    if {[string match *dbBTerm* $sink]} {
      lappend rest $sink
      continue
    }
    set sink_inst [$sink getInst]
    set sink_master [[$sink_inst getMaster] getName]
    lassign [cell_info $sink_master] kind function inputs outputs
    set output_net [[$sink_inst findITerm [lindex $outputs 0]] getNet]
    if {$kind ni {buffer inverter} || [is_new $sink_inst] || $output_net eq "NULL" ||
        [$output_net getSigType] eq "CLOCK" ||
        ([regexp {x([0-9]+)} $sink_master -> drive] &&
         ($drive > $replace_drive_max || ($drive >= 4 && [net_span $output_net] > $replace_span_max)))} {
      lappend rest $sink
      continue
    }
    set spec [expr {$kind eq "buffer" ? $gate : [dict get $inverted_gates $signal,$polarity]}]
    lappend refusal_gates [replace_driver $sink_inst $net $spec]
    if {$signal eq "handoff" && $polarity} {
      lappend handoff_nets $net
    }
    dict set held [unescape [$sink_inst getName]] 1
    lappend absorbed_cells [$sink_inst getName]
    puts "revb_eco.tcl: $signal gate in place of $kind [$sink_inst getName] on $net"
  }
  if {[llength $rest] == 0} {
    continue
  }
  lappend refusal_gates [redrive $net $held {*}$gate]
  puts "revb_eco.tcl: $signal gate on $net ([expr {$polarity ? "true" : "complement"}], depth $depth,\
    [expr {$value == $value_a ? "revision A's value" : "already reading changed nets"}])"
}
puts "revb_eco.tcl: refusal built with [llength $new_cells] cells, [llength $refusal_gates] of them on revision A's nets"

# The stage 4 valid register reads the forward decision in a form of its
# own, so no net of the hand-off reaches it, and a copy of its logic took
# 190 spares that loaded the completion path's registers (run 24 at
# global route, -93.3 ps at a pick gate enable). Its data net instead
# takes the refused hand-off out, D & ~(handoff & refused), with the
# hand-off from revision A's net nearest the register. The patterns check
# the identity here and the formal check proves it afterwards.
set stage_key {u_req_path.u_rewrite.stage_valid$_SDFF_PN0_/D}
set stage_a [dict get $values_a $stage_key]
set stage_b [dict get $values_b $stage_key]
if {$stage_a != $stage_b} {
  if {$stage_b != ($stage_a & ~($fwd_valid & $refused) & $simulation_mask)} {
    error "revb_eco.tcl: the stage 4 valid register does not take D & ~(handoff & refused)"
  }
  if {[llength $handoff_nets] == 0} {
    error "revb_eco.tcl: no hand-off net of revision A was found"
  }
  set stage_term [term_of $stage_key]
  lassign [[$stage_term getInst] getLocation] x y
  lassign [nearest [lmap net_name $handoff_nets {[net_driver [$block findNet $net_name]] getInst}] $x $y] handoff_driver
  set handoff_net [[lindex [lmap iterm [$handoff_driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  set refused_handoff [new_cell NAND2x1_ASAP7_75t_SL]
  attach [$refused_handoff findITerm A] [$handoff_net getName]
  attach [$refused_handoff findITerm B] $refused_net
  set refused_handoff_net [new_net]
  [$refused_handoff findITerm Y] connect $refused_handoff_net
  lappend refusal_gates [redrive [[$stage_term getNet] getName] {} AND2x2_ASAP7_75t_SL \
    [list A OLD B [$refused_handoff_net getName]]]
  puts "revb_eco.tcl: stage 4 valid gate on [[$stage_term getNet] getName], hand-off from [$handoff_net getName]"
}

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

# Gates of revision A whose outputs drive nothing any more stay in place,
# since a metal-only change removes no cell. Nets left without pins go.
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
set unloaded_cells $absorbed_cells
foreach name $orphan_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![is_new $inst]} {
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_sinks [$iterm getNet]]]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend unloaded_cells $name
    }
  }
}
set unloaded_cells [lsort -unique $unloaded_cells]

# ----------------------------------------------------------------------------
# Mapping to the spare masters
# ----------------------------------------------------------------------------

# The copied gates of revision B are mapped again by ABC onto the spare
# masters alone, as one module between the database nets they read and
# those they drive. The hand-off gates keep their masters, which have
# spares at revision A's drivers.
proc input_nets {cells} {
  set inside {}
  foreach inst $cells {
    dict set inside $inst 1
  }
  set inputs {}
  set outputs {}
  set internal {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set outside [llength [$net getBTerms]]
        foreach sink [net_sinks $net] {
          if {[string match *dbBTerm* $sink] || ![dict exists $inside [$sink getInst]]} {
            set outside 1
          }
        }
        dict set [expr {$outside ? "outputs" : "internal"}] [$net getName] $net
      } else {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![dict exists $inside [$driver getInst]]} {
          dict set inputs [$net getName] $net
        }
      }
    }
  }
  return [list $inputs $outputs $internal]
}

set remap_cells {}
foreach inst $new_cells {
  set master_name [[$inst getMaster] getName]
  if {[lindex [cell_info $master_name] 0] ni {tie0 tie1} && ![dict exists $pinned_cells [$inst getName]]} {
    lappend remap_cells $inst
  }
}
set remap_before [llength $remap_cells]
set remap_after 0

# Connected gates form a group, which ABC maps to the spare masters that
# have free spares near the group: the refusal to the SLVT groups between
# the window macros, the register file's gates to the general group around
# it (run 24 at global route: the ID read select mapped to SLVT spares
# 146 um from its address registers)
proc remap_groups {cells} {
  set inside {}
  foreach inst $cells {
    dict set inside $inst 1
  }
  set seen {}
  set groups {}
  foreach inst $cells {
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    set group {}
    set queue [list $inst]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      lappend group $current
      foreach iterm [$current getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[dict exists $inside $other_inst] && ![dict exists $seen $other_inst]} {
            dict set seen $other_inst 1
            lappend queue $other_inst
          }
        }
      }
    }
    lappend groups $group
  }
  return $groups
}

# Mean place of the placed cells that drive a group's inputs and read its
# outputs
proc group_centre {inputs outputs} {
  set sum_x 0
  set sum_y 0
  set count 0
  set places {}
  dict for {name net} $inputs {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend places [$driver getInst]
    }
  }
  dict for {name net} $outputs {
    foreach sink [net_sinks $net] {
      if {![string match *dbBTerm* $sink]} {
        lappend places [$sink getInst]
      }
    }
  }
  foreach inst $places {
    if {[$inst isPlaced]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "revb_eco.tcl: a remapped group has no placed neighbour"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc near_count {master_name x y reach} {
  global spare_pool
  set count 0
  if {[dict exists $spare_pool $master_name]} {
    foreach inst [dict get $spare_pool $master_name] {
      lassign [$inst getLocation] spare_x spare_y
      if {abs($spare_x - $x) + abs($spare_y - $y) <= $reach} {
        incr count
      }
    }
  }
  return $count
}

# A master serves a group if it has at least remap_near_min free spares
# within remap_reach of the group's centre
set dbu            [$block getDbUnitsPerMicron]
set remap_reach    [expr {round(60.0 * $dbu)}]
set remap_near_min 3
set remap_group    0
package require json
foreach remap_cells [remap_groups $remap_cells] {
  incr remap_group
  lassign [input_nets $remap_cells] remap_inputs remap_outputs remap_internal
  lassign [group_centre $remap_inputs $remap_outputs] centre_x centre_y
  set work $revb_build/remap/group$remap_group
  file mkdir $work

  # Verilog names for the database nets
  set verilog_names {}
  set index 0
  foreach group [list $remap_inputs $remap_outputs $remap_internal] {
    dict for {name net} $group {
      dict set verilog_names $name n[incr index]
    }
  }
  set file [open $work/patch.v w]
  puts $file "module revb_patch ([join [lmap name [concat [dict keys $remap_inputs] [dict keys $remap_outputs]] {dict get $verilog_names $name}] {, }]);"
  dict for {name net} $remap_inputs {
    puts $file "  input [dict get $verilog_names $name];"
  }
  dict for {name net} $remap_outputs {
    puts $file "  output [dict get $verilog_names $name];"
  }
  dict for {name net} $remap_internal {
    puts $file "  wire [dict get $verilog_names $name];"
  }
  set cell_index 0
  foreach inst $remap_cells {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins ".[[$iterm getMTerm] getName]([dict get $verilog_names [$net getName]])"
      }
    }
    puts $file "  [[$inst getMaster] getName] g[incr cell_index] ([join $pins {, }]);"
  }
  puts $file "endmodule"
  close $file

  # ABC's stock script keeps the chains of the copied gates (12 levels in
  # run 23). SOP balancing takes them to 10, and a delay
  # target below any reachable one maps for the least delay.
  set abc_script [open $work/remap.abc w]
  puts $abc_script "strash\n&get -n\n&st\n&if -g -K 6\n&syn2\n&if -g -K 6\n&synch2\n&nf -D 1\n&put"
  close $abc_script
  set libraries [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{SLVT,RVT}_SS_nldm_*.lib.gz]
  set dont_use {}
  set near {}
  foreach library $libraries {
    foreach line [split [exec zcat $library | grep -E {^\s*cell\s*\(}] \n] {
      if {[regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        dict set near $name [near_count $name $centre_x $centre_y $remap_reach]
        if {[dict get $near $name] < $remap_near_min} {
          lappend dont_use -dont_use $name
        }
      }
    }
  }
  # The copied gates come in every threshold flavour, so all are read as
  # models, while ABC maps to the spare masters
  # A master that ABC uses more often than it has free spares near the
  # group is withheld and the mapping repeated
  while 1 {
    set script [open $work/remap.ys w]
    foreach library [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_*_SS_nldm_*.lib.gz] {
      puts $script "read_liberty -ignore_miss_func $library"
    }
    puts $script "read_verilog $work/patch.v"
    puts $script "hierarchy -top revb_patch"
    puts $script "flatten"
    puts $script "opt -full"
    puts $script "techmap"
    puts $script "opt -full"
    puts $script "abc -script $work/remap.abc [join [lmap library $libraries {list -liberty $library}]] [join $dont_use]"
    puts $script "opt_clean -purge"
    puts $script "stat"
    puts $script "write_json $work/patch.json"
    close $script
    exec yosys -q -l $work/remap.log -s $work/remap.ys

    set json [open $work/patch.json r]
    set design [json::json2dict [read $json]]
    close $json
    set module [dict get $design modules revb_patch]
    set use {}
    dict for {cell_name cell} [dict get $module cells] {
      dict incr use [dict get $cell type]
    }
    set short {}
    dict for {master_name count} $use {
      if {$count > [dict get $near $master_name]} {
        lappend short $master_name
      }
    }
    if {[llength $short] == 0} {
      break
    }
    puts "revb_eco.tcl: ABC used more [join $short {, }] than there are free spares, so they are withheld"
    foreach master_name $short {
      lappend dont_use -dont_use $master_name
    }
  }

  # Port bits name the database nets; other bits get new nets
  set bit_nets {}
  dict for {port_name port} [dict get $module ports] {
    set net_name [lindex [dict keys [dict filter $verilog_names value $port_name]] 0]
    set bit [lindex [dict get $port bits] 0]
    if {[dict get $port direction] eq "input"} {
      dict set bit_nets $bit $net_name
    }
  }
  set aliases {}
  dict for {port_name port} [dict get $module ports] {
    set net_name [lindex [dict keys [dict filter $verilog_names value $port_name]] 0]
    set bit [lindex [dict get $port bits] 0]
    if {[dict get $port direction] ne "output"} {
      continue
    }
    if {[dict exists $bit_nets $bit] || $bit in {0 1}} {
      lappend aliases $net_name $bit
    } else {
      dict set bit_nets $bit $net_name
    }
  }

  # The old gates and their inner nets go before the mapped gates come
  foreach inst $remap_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  set new_cells [lmap inst $new_cells {expr {$inst in $remap_cells ? [continue] : $inst}}]
  dict for {name net} $remap_internal {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }

  proc bit_net {bit} {
    global bit_nets
    if {$bit in {0 1}} {
      return [expr {$bit ? "<1>" : "<0>"}]
    }
    if {![dict exists $bit_nets $bit]} {
      dict set bit_nets $bit [[new_net] getName]
    }
    return [dict get $bit_nets $bit]
  }
  dict for {cell_name cell} [dict get $module cells] {
    set inst [new_cell [dict get $cell type]]
    incr remap_after
    dict for {pin bits} [dict get $cell connections] {
      set net_name [bit_net [lindex $bits 0]]
      set iterm [$inst findITerm $pin]
      if {[$iterm isOutputSignal]} {
        $iterm connect [$block findNet $net_name]
      } else {
        attach $iterm $net_name
      }
    }
  }

  # An output that ABC found equal to an input or a constant hands its
  # sinks over
  foreach {net_name bit} $aliases {
    set net [$block findNet $net_name]
    set target [bit_net $bit]
    foreach sink [net_sinks $net] {
      unroute $net
      if {[string match *dbBTerm* $sink]} {
        error "revb_eco.tcl: output port on the remapped net $net_name"
      }
      $sink disconnect
      attach $sink $target
    }
  }
  puts "revb_eco.tcl: group $remap_group of [llength $remap_cells] gates at\
    [format %.1f [expr {$centre_x / double($dbu)}]] [format %.1f [expr {$centre_y / double($dbu)}]] um\
    mapped to [dict size [dict get $module cells]] gates"
}
puts "revb_eco.tcl: $remap_before gates of other masters mapped to $remap_after spare-master gates"

# An inverter behind a new gate is replaced by the gate's complement on the
# same inputs, where that master has free spares, so that the complement
# comes one level earlier. ABC keeps the inverter because it sees no wire
# load (run 24 at global route: OAI21 and an INVx2 with 8 loads, 93 ps,
# on the refusal into the hand-off gates).
set complements {
  NAND2x1 AND2x2  AND2x2 NAND2x1  NOR2x1 OR2x2    OR2x2 NOR2x1
  NAND3x1 AND3x1  AND3x1 NAND3x1  NOR3x1 OR3x1    OR3x1 NOR3x1
  AOI21x1 AO21x1  AO21x1 AOI21x1  OAI21x1 OA21x2  OA21x2 OAI21x1
  AOI22x1 AO22x1  AO22x1 AOI22x1  OAI22x1 OA22x2  OA22x2 OAI22x1
}
set complemented 0
foreach inverter $new_cells {
  set master_name [[$inverter getMaster] getName]
  if {[lindex [cell_info $master_name] 0] ne "inverter" || [dict exists $pinned_cells [$inverter getName]]} {
    continue
  }
  set input_net [[$inverter findITerm A] getNet]
  set driver [net_driver $input_net]
  if {$driver eq "NULL" || ![is_new [$driver getInst]] || [dict exists $pinned_cells [[$driver getInst] getName]]} {
    continue
  }
  set gate [$driver getInst]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [[$gate getMaster] getName] -> base flavour] ||
      ![dict exists $complements $base]} {
    continue
  }
  set complement_name [dict get $complements $base]_ASAP7_75t_$flavour
  set used [llength [lmap inst $new_cells {expr {[[$inst getMaster] getName] eq $complement_name ? 1 : [continue]}}]]
  if {$used >= [spare_count $complement_name]} {
    continue
  }
  set complement [new_cell $complement_name]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} {
      continue
    }
    attach [$complement findITerm [[$iterm getMTerm] getName]] [$net getName]
  }
  set output_net [[$inverter findITerm Y] getNet]
  [$inverter findITerm A] disconnect
  [$inverter findITerm Y] disconnect
  set new_cells [lmap inst $new_cells {expr {$inst eq $inverter ? [continue] : $inst}}]
  odb::dbInst_destroy $inverter
  [$complement findITerm Y] connect $output_net
  if {[llength [net_sinks $input_net]] == 0} {
    foreach iterm [$gate getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        $iterm disconnect
      }
    }
    set new_cells [lmap inst $new_cells {expr {$inst eq $gate ? [continue] : $inst}}]
    odb::dbInst_destroy $gate
    dict unset touched_nets [$input_net getName]
    odb::dbNet_destroy $input_net
  }
  incr complemented
}
puts "revb_eco.tcl: $complemented inverters replaced by complement gates"

# A register output that new gates read gets the free strong buffer beside
# the register, which takes the new loads, so that the register's own
# paths see one small pin more. A register with no spare buffer beside it
# takes a free AND2 there with both inputs on its output: the trap queue's
# registers drove two spares 29 and 69 um away from their own pins, which
# cost revision A's path to the bus map 95 ps (run 24).
set register_buffer_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_R}
set register_gate_cells   {AND2x2_ASAP7_75t_SL OR2x2_ASAP7_75t_SL}
set register_buffer_reach 10.0
set register_buffers {}
set register_gates 0
set reach [expr {round($register_buffer_reach * [$block getDbUnitsPerMicron])}]

proc nearest_spare {masters x y reach} {
  global spare_pool
  set best NULL
  set best_distance 0
  foreach master_name $masters {
    if {![dict exists $spare_pool $master_name]} {
      continue
    }
    lassign [nearest [dict get $spare_pool $master_name] $x $y] inst distance
    if {$inst ne "NULL" && $distance <= $reach && ($best eq "NULL" || $distance < $best_distance)} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne "NULL"} {
    set master_name [[$best getMaster] getName]
    dict set spare_pool $master_name [lsearch -all -inline -not -exact [dict get $spare_pool $master_name] $best]
  }
  return $best
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [is_new [$driver getInst]] ||
      [lindex [cell_info [[[$driver getInst] getMaster] getName]] 0] ne "sequential"} {
    continue
  }
  set new_sinks [lmap sink [net_sinks $net] {
    expr {![string match *dbBTerm* $sink] && [is_new [$sink getInst]] ? $sink : [continue]}
  }]
  if {[llength $new_sinks] == 0} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set buffer [nearest_spare $register_buffer_cells $x $y $reach]
  set inputs A
  if {$buffer eq "NULL"} {
    set buffer [nearest_spare $register_gate_cells $x $y $reach]
    set inputs {A B}
    if {$buffer ne "NULL"} {
      incr register_gates
    }
  }
  if {$buffer eq "NULL"} {
    puts "revb_eco.tcl: no spare beside register [[$driver getInst] getName] for [llength $new_sinks] new loads"
    continue
  }
  unroute $net
  foreach pin $inputs {
    set input [$buffer findITerm $pin]
    take_spare_pin $input
    $input connect $net
  }
  set buffered [new_net]
  [$buffer findITerm Y] connect $buffered
  foreach sink $new_sinks {
    $sink disconnect
    $sink connect $buffered
  }
  lappend register_buffers [$buffer getName]
}
puts "revb_eco.tcl: [llength $register_buffers] register outputs buffered by spares beside them, $register_gates of them by an AND2 or OR2"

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

proc neighbour_centre {inst} {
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
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set master [$inst getMaster]
  return [list [expr {$x / [llength $points] - [$master getWidth] / 2}] \
               [expr {$y / [llength $points] - [$master getHeight] / 2}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $pinned_cells [$inst getName]]} {
      continue
    }
    set centre [neighbour_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "revb_eco.tcl: [$inst getName] connects to no placed cell"
  }
}

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

# Constants come from the nearest spare tie, since the spares bring no
# tie-high. A tie-low of the copies hands its pins over.
set tie_pins 0
set kept_cells {}
foreach inst $new_cells {
  lassign [cell_info [[$inst getMaster] getName]] kind function inputs outputs
  if {$kind eq "tie1"} {
    error "revb_eco.tcl: a constant one is needed and no spare ties high"
  }
  if {$kind ne "tie0"} {
    lappend kept_cells $inst
    continue
  }
  set net [[$inst findITerm [lindex $outputs 0]] getNet]
  foreach sink [net_sinks $net] {
    if {[string match *dbBTerm* $sink]} {
      error "revb_eco.tcl: a tie cell drives a port"
    }
    set sink_inst [$sink getInst]
    lassign [$sink_inst getLocation] x y
    lassign [nearest $spare_ties $x $y] tie
    set tie_net [[$tie findITerm L] getNet]
    unroute $tie_net
    $sink disconnect
    $tie_net setDoNotTouch 0
    $sink connect $tie_net
    $tie_net setDoNotTouch 1
    incr tie_pins
  }
  [$inst findITerm [lindex $outputs 0]] disconnect
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
}
set new_cells $kept_cells
puts "revb_eco.tcl: $tie_pins constant pins on spare ties"

# The inputs of revision A's cells left without load move to the nearest
# spare tie, so that the dead cells load no net (run 24 at global
# route: a replaced buffer and a merged OR2 on the leave net took 7 ps
# from a pick gate enable)
set parked_pins 0
foreach name $unloaded_cells {
  set inst [$block findInst $name]
  if {[lindex [cell_info [[$inst getMaster] getName]] 0] ni {buffer inverter logic}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [nearest $spare_ties $x $y] tie
    set tie_net [[$tie findITerm L] getNet]
    unroute $net
    unroute $tie_net
    $iterm disconnect
    $tie_net setDoNotTouch 0
    $iterm connect $tie_net
    $tie_net setDoNotTouch 1
    incr parked_pins
  }
}
puts "revb_eco.tcl: $parked_pins inputs of unloaded cells on spare ties"

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Each new gate takes the nearest free spare of its master. The injection
# gates, placed at the pins that they drive, choose first. The other gates
# then choose again, three times, from the mean place of their neighbours
# as they now stand, so that a chain of gates draws together rather than
# keeping the places of its first choice.
proc take_nearest {inst x y} {
  global spare_pool spare_of
  set master_name [[$inst getMaster] getName]
  set pool [expr {[dict exists $spare_pool $master_name] ? [dict get $spare_pool $master_name] : {}}]
  lassign [nearest $pool $x $y] spare distance
  if {$spare eq "NULL"} {
    error "revb_eco.tcl: no free spare $master_name for [$inst getName]"
  }
  dict set spare_pool $master_name [lsearch -all -inline -not -exact $pool $spare]
  dict set spare_of $inst [list $spare $distance]
  $inst setLocation {*}[$spare getLocation]
}

set spare_of {}
set pinned_new [lmap inst $new_cells {expr {[dict exists $pinned_cells [$inst getName]] ? $inst : [continue]}}]
set free_new   [lmap inst $new_cells {expr {[dict exists $pinned_cells [$inst getName]] ? [continue] : $inst}}]
foreach inst [concat $pinned_new $free_new] {
  take_nearest $inst {*}[$inst getLocation]
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $free_new {
    lassign [dict get $spare_of $inst] spare
    dict lappend spare_pool [[$spare getMaster] getName] $spare
    set centre [neighbour_centre $inst]
    if {[llength $centre] == 0} {
      set centre [$spare getLocation]
    }
    take_nearest $inst {*}$centre
  }
}

# A weak gate with many loads gets a twin of the same master on the same
# inputs, which takes the loads on the far side. An AND4x1 on 10 loads
# took 119 ps on the refusal's way to the credit counters (run 24 base at
# global route, wires at 2 times their estimate), and one on 5 loads over
# 35 um took 84 ps (run 25, routed).
set split_fanout 5
set split_cells 0
foreach inst [concat $pinned_new $free_new] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {x1_ASAP7} $master_name] || [spare_count $master_name] == 0} {
    continue
  }
  lassign [cell_info $master_name] kind function inputs outputs
  set output_net [[$inst findITerm [lindex $outputs 0]] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  set sinks [net_sinks $output_net]
  if {[llength $sinks] < $split_fanout || [lsearch -glob $sinks *dbBTerm*] >= 0} {
    continue
  }
  set places [lmap sink $sinks {[$sink getInst] getLocation}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  lassign [$inst getLocation] x y
  set own [lindex [list $x $y] $axis]
  set ordered [lsort -real -index 0 [lmap sink $sinks place $places {
    list [expr {abs([lindex $place $axis] - $own)}] $sink
  }]]
  set far [lmap entry [lrange $ordered [expr {[llength $ordered] / 2}] end] {lindex $entry 1}]
  set twin [new_cell $master_name]
  foreach input $inputs {
    attach [$twin findITerm $input] [[[$inst findITerm $input] getNet] getName]
  }
  set twin_net [new_net]
  [$twin findITerm [lindex $outputs 0]] connect $twin_net
  unroute $output_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    $sink disconnect
    $sink connect $twin_net
    lassign [[$sink getInst] getLocation] sink_x sink_y
    incr sum_x $sink_x
    incr sum_y $sink_y
  }
  take_nearest $twin [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  lappend free_new $twin
  incr split_cells
  puts "revb_eco.tcl: [llength $far] of [llength $sinks] loads of [$inst getName] ($master_name) on a twin"
}

# The gates hand their pins over and go
set assigned {}
set distances {}
foreach inst [concat $pinned_new $free_new] {
  lassign [dict get $spare_of $inst] spare distance
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set spare_term [$spare findITerm [[$iterm getMTerm] getName]]
    take_spare_pin $spare_term
    $iterm disconnect
    unroute $net
    $spare_term connect $net
  }
  odb::dbInst_destroy $inst
  lappend assigned [$spare getName]
  lappend distances $distance
}
set new_cells {}
set units [$block getDbUnitsPerMicron]
set displacement_max [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}]
set displacement_sum [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] : 0}]
puts [format "revb_eco.tcl: %d spares used, %d of them register buffers, mean distance %.2f um, largest %.2f um" \
  [expr {[llength $assigned] + [llength $register_buffers]}] [llength $register_buffers] \
  [expr {[llength $distances] ? $displacement_sum / double($units) / [llength $distances] : 0.0}] \
  [expr {$displacement_max / double($units)}]]

# Every spare input that lost its tie must be on a net now
foreach name [concat $assigned $register_buffers] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "revb_eco.tcl: $name/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A metal-only change adds, removes, moves and resizes no cell
set moved_cells {}
set added_cells {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $placed_before $name]} {
    lappend added_cells $name
  } elseif {[dict get $placed_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend moved_cells $name
  }
}
set removed_cells [lmap name [dict keys $placed_before] {expr {[dict exists $present $name] ? [continue] : $name}}]
foreach {what names} [list added $added_cells moved $moved_cells removed $removed_cells] {
  if {[llength $names]} {
    error "revb_eco.tcl: [llength $names] cells $what, such as [lrange $names 0 4]"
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

# The sign-off bounds the nets that routing changes by those touched here
set goal [open $revb_build/revb_goal.toml w]
puts $goal "# Written by flow/scripts/revb_eco.tcl: nets whose pins the change touched"
puts $goal "\[\[goal\]\]"
puts $goal "figure = \"eco_nets_rerouted\""
puts $goal "value  = \"nets_rerouted\""
puts $goal "max    = [llength $reroute]"
close $goal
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
puts $report [format "%-28s %12d" cells_added [llength $added_cells]]
puts $report [format "%-28s %12d" cells_removed [llength $removed_cells]]
puts $report [format "%-28s %12d" spares_used [expr {[llength $assigned] + [llength $register_buffers]}]]
puts $report [format "%-28s %12d" spare_register_buffers [llength $register_buffers]]
puts $report [format "%-28s %12d" gates_remapped_from $remap_before]
puts $report [format "%-28s %12d" cells_left_unloaded [llength $unloaded_cells]]
puts $report [format "%-28s %12d" cells_moved [llength $moved_cells]]
puts $report [format "%-28s %12d" nets_rerouted [llength $reroute]]
puts $report [format "%-28s %12.2f" spare_distance_max_um [expr {double($displacement_max) / $units}]]
puts $report [format "%-28s %12.2f" spare_distance_mean_um \
  [expr {[llength $distances] ? double($displacement_sum) / $units / [llength $distances] : 0.0}]]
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
puts $report "## spares used"
foreach name [concat $assigned $register_buffers] {
  puts $report $name
}
puts $report ""
puts $report "## cells of revision A left without load"
foreach name $unloaded_cells {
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
