# ============================================================================
# floorplan.tcl : core, macros, pins, taps and scan flops
# ============================================================================

source flow/scripts/setup.tcl
load_stage $flow_build/1_synth.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Core and rows
# ----------------------------------------------------------------------------

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Band edges, south to north
set band_total [expr {$completion_band + $window_band + $free_band + $trap_band}]
if {abs($band_total - $core_height) > 0.001} {
  error "floorplan.tcl: the bands add up to $band_total um, the core is $core_height um"
}
set window_y0 [expr {$core_y0 + $completion_band}]
set free_y0   [expr {$window_y0 + $window_band}]
set trap_y0   [expr {$free_y0 + $free_band}]
set spine_x   [expr {$core_x0 + $core_width / 2.0}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc snap {value grid mode} {
  set steps [expr {$value / $grid}]
  switch $mode {
    down    { set steps [expr {floor($steps + 1e-6)}] }
    up      { set steps [expr {ceil($steps - 1e-6)}] }
  }
  return [format %.3f [expr {$steps * $grid}]]
}

# The flat netlist keeps instance paths only, so the owning unit or wrapper
# is recognised by a word in the path (u_cfg_trap ... u_ram for a shadow RAM)
proc srams_of {master_name owners count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != $count} {
    error "floorplan.tcl: expected $count $master_name, found [llength $found]"
  }
  foreach name $found {
    set owned 0
    foreach owner $owners {
      if {[string first $owner $name] >= 0} {
        set owned 1
      }
    }
    if {!$owned} {
      error "floorplan.tcl: $name lies in none of $owners"
    }
  }
  return $found
}

proc place_sram {name x y orient {y_snap up}} {
  global macro_grid_x macro_grid_y
  set x [snap $x $macro_grid_x down]
  set y [snap $y $macro_grid_y $y_snap]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "  %-48s %9.3f %9.3f %s" $name $x $y $orient]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

set shadow_rams [srams_of fakeram7_2048x39 {shadow_ram cfg_trap}      3]
set window_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    incr window_count
  }
}
if {$window_count ni {3 4 5}} {
  error "floorplan.tcl: $window_count window macros, expected 3, 4 or 5"
}
set window_rams [srams_of fakeram7_64x256  {win_ram window_lookup}    $window_count]
set tag_rams    [srams_of fakeram_256x64   {tag_ram tag_pool}         4]
set busmap_rams [srams_of fakeram7_256x32  {busmap_ram busmap_seq}    1]

# Trap band: shadow 0 west, 2 on the spine, 1 east, flush with the top edge
lassign [master_size fakeram7_2048x39] width height
set y [expr {$core_y1 - $height}]
place_sram [lindex $shadow_rams 0] $core_x0                          $y MY down
place_sram [lindex $shadow_rams 2] [expr {$spine_x - $width / 2.0}] $y R0 down
place_sram [lindex $shadow_rams 1] [expr {$core_x1 - $width}]       $y R0 down

# Window band: the west column takes the first half, rounded up, from the
# top of the band down; the east column takes the rest
lassign [master_size fakeram7_64x256] width height
set window_pitch [expr {$height + 2 * $macro_halo}]
set window_top   [expr {$window_y0 + $window_band}]
set west_count   [expr {($window_count + 1) / 2}]
for {set index 0} {$index < $window_count} {incr index} {
  if {$index < $west_count} {
    set row    $index
    set x      $core_x0
    set orient MY
  } else {
    set row    [expr {$index - $west_count}]
    set x      [expr {$core_x1 - $width}]
    set orient R0
  }
  set y [expr {$window_top - ($row + 1) * $window_pitch + $macro_halo}]
  place_sram [lindex $window_rams $index] $x [snap $y $macro_grid_y down] $orient
}

# Completion band: tag columns either side of a central channel
lassign [master_size fakeram_256x64] width height
set x_west  [expr {$spine_x - $tag_channel / 2.0 - $width}]
set x_east  [expr {$spine_x + $tag_channel / 2.0}]
set y_north [expr {$core_y0 + $height + 2 * $macro_halo}]
place_sram [lindex $tag_rams 0] $x_west $core_y0 MY
place_sram [lindex $tag_rams 1] $x_west $y_north MY
place_sram [lindex $tag_rams 2] $x_east $core_y0 R0
place_sram [lindex $tag_rams 3] $x_east $y_north R0

# Bus map on the spine inside the channel, pins to the west
lassign [master_size fakeram7_256x32] width height
place_sram [lindex $busmap_rams 0] \
  [expr {$spine_x - $width / 2.0}] \
  [expr {$core_y0 + ($completion_band - $height) / 2.0}] R0

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Rows are cut around each macro by tapcell below; the blockage also keeps
# global placement and any later legalisation out of the halo.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / 1000.0 - $macro_halo}]
  set y0 [expr {[$box yMin] / 1000.0 - $macro_halo}]
  set x1 [expr {[$box xMax] / 1000.0 + $macro_halo}]
  set y1 [expr {[$box yMax] / 1000.0 + $macro_halo}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set shadow_width [lindex [master_size fakeram7_2048x39] 0]
set north_west_x0 [expr {$core_x0 + $shadow_width + $macro_halo}]
set north_west_x1 [expr {$spine_x - $shadow_width / 2.0 - $macro_halo}]
set north_east_x0 [expr {$spine_x + $shadow_width / 2.0 + $macro_halo}]
set north_east_x1 [expr {$core_x1 - $shadow_width - $macro_halo}]

# With five window macros the west column reaches the trap band, so hreq
# shares the completion band's west edge with hcpl and turns north there
if {$free_band >= 20.0} {
  set hreq_region left:$free_y0-$trap_y0
  set hcpl_region left:$core_y0-$window_y0
} else {
  set split_y [expr {$core_y0 + $completion_band / 2.0}]
  set hreq_region left:$split_y-$window_y0
  set hcpl_region left:$core_y0-$split_y
}
set_io_pin_constraint -region $hreq_region \
  -pin_names [port_names {hreq_*}]
set_io_pin_constraint -region $hcpl_region \
  -pin_names [port_names {hcpl_*}]
set_io_pin_constraint -region right:$core_y0-$window_y0 \
  -pin_names [port_names {freq_* fcpl_*}]
set_io_pin_constraint -region top:$north_west_x0-$north_west_x1 \
  -pin_names [port_names {reg_*}]
set_io_pin_constraint -region top:$north_east_x0-$north_east_x1 \
  -pin_names [port_names {clk rst_n scan_* test_mode}]

set pin_groups {}
foreach bus {hreq_hdr hreq_sb hcpl_hdr hcpl_sb freq_hdr freq_sb fcpl_hdr fcpl_sb
             reg_addr reg_wdata reg_rdata scan_in scan_out} {
  lappend pin_groups -group_pins [port_names "${bus}\[*\]"]
}

place_pins \
  -hor_layers $pin_layers_side \
  -ver_layers $pin_layers_north \
  -corner_avoidance 2 \
  {*}$pin_groups

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_R
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every plain flop becomes its scan twin of the same drive and threshold.
# Synchroniser first stages stay plain so that no chain runs through them.
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "floorplan.tcl: scan_en drives nothing"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  if {[regexp {(^|\.)first_stage(\$|_reg|\[|$)} $name]} {
    lappend kept $name
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

# Flops that could not be swapped must be reported, not left silently
set other_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[$master isSequential] && ![string match SDFH* [$master getName]] \
        && [$inst getName] ni $kept} {
    puts "floorplan.tcl: no scan twin for [$inst getName] ([$master getName])"
    incr other_flops
  }
}
puts "scan flops: $swapped swapped, [llength $kept] synchroniser first stages kept, $other_flops without a twin"
if {[llength $kept] == 0} {
  error "floorplan.tcl: no synchroniser first stage found"
}

write_db $flow_build/2_floorplan.odb
