# wiu ECO on the routed release 1.1 top: a launch into a workgroup whose count is 0 is dropped and
# sets STATUS2[2], and ID reads 0x57495502. The gates below are the patch of eco/rtl.patch, written
# by hand against the 1.1 netlist. Every standing cell stays where it is.

source [file dirname [info script]]/setup.tcl
set eco_build $root/build/wiu_eco
if {[info exists ::env(WIU_ECO_BUILD)]} {
  set eco_build [file normalize $::env(WIU_ECO_BUILD)]
}
file mkdir $eco_build/reports

open_top {slow fast} route
set ::clock_tree_built 1
read_sdc $design(sdc)
set block [ord::get_db_block]
set db [ord::get_db]

# Registers and nets of the 1.1 netlist

# register name: the flop of an RTL register, by the name that synthesis gave it
proc register {name} {
  global block
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach candidate [list "u_spine.u_shared.$escaped\$_DFF_P_" "u_spine.u_shared.$escaped\$_DFFE_PP_"] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no register u_spine.u_shared.$name"
}

# pin_net inst pin: the net on a pin, which must be connected
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# driver net: the instance that drives a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

# expect inst pattern: stops when the 1.1 netlist is not the one that this patch was written for
proc expect {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] is a [[$inst getMaster] getName], not $pattern"
  }
}

# Inverted register outputs. The scan flops have QN only.
set finish_n [pin_net [register u_control.finish] QN]
set select_n {}
foreach name {id status status2 count group_state warp_pc warp_state} {
  dict set select_n $name [pin_net [register u_control.select_$name] QN]
}
set wdata_n {}
foreach bit {2 16 17 18 19} {
  dict set wdata_n $bit [pin_net [register "u_cfg_port.access_wdata\[$bit\]"] QN]
}
set count_n {}
for {set group 0} {$group < 16} {incr group} {
  for {set bit 0} {$bit < 7} {incr bit} {
    dict set count_n $group $bit [pin_net [register "u_barrier.group_count\[[expr {7 * $group + $bit}]\]"] QN]
  }
}

# STATUS2[1] is set by (core reset released) & (write finish & select launch) & (empty mask), in
# one AO33 whose inputs give the terms that bit 2 shares.
set status2_1 [register "u_control.status2\[1\]"]
set status2_1_next [driver [pin_net $status2_1 D]]
expect $status2_1_next AO33*
set reset_released [pin_net $status2_1_next A1]
set launch_write [pin_net $status2_1_next A3]
expect [driver $launch_write] NOR2*
set clear_term [driver [pin_net $status2_1_next B2]]
expect $clear_term OR3*
set write_finish_n [pin_net $clear_term C]
expect [driver $write_finish_n] OR2*

# Every other load of (write finish & select launch) is one of the launch's accept gates.
set accept_pins {}
foreach iterm [$launch_write getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $status2_1_next} {
    lappend accept_pins $iterm
  }
}
if {[llength $accept_pins] != 2} {
  error "eco: expected two accept gates on [$launch_write getName], found [llength $accept_pins]"
}

set read_data_next {}
foreach bit {0 1 2} {
  dict set read_data_next $bit [pin_net [register "u_control.access_rdata\[$bit\]"] D]
}

# Fill comes out for the new cells and goes back in before the routes. The
# router takes the edits below as one incremental session.
remove_fillers
set_global_routing_layer_adjustment $design(min_layer)-$design(max_layer) 0.25
global_route -start_incremental

# New cells

set added {}

# eco_net name: the new net that the new cell of that name drives. Verilog keeps nets and cells
# in one name space, so the net takes a suffix.
proc eco_net {name} {
  global block
  set net [$block findNet ${name}_net]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
  }
  return $net
}

# eco_cell name master pins: a new cell with its pins on standing nets (objects) or new nets (eco_ names)
proc eco_cell {name master pins} {
  global block db added
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: could not create $name"
  }
  foreach {pin net} $pins {
    if {[string match eco_* $net]} {
      set net [eco_net $net]
    }
    [$cell findITerm $pin] connect $net
  }
  lappend added $cell
  return $cell
}

# Count of the selected workgroup is 0: each group's seven inverted count bits are ANDed in two
# gates, and the 16 results are multiplexed by LAUNCH[19:16] in four levels, the first of which
# also joins the two halves and the last of which inverts. The path runs from the count registers
# into the barrier's launch gates, so its cells are SLVT.
foreach bit {16 17 18 19} {
  eco_cell eco_group_select_$bit INVx2_ASAP7_75t_SL [list A [dict get $wdata_n $bit] Y eco_group_select_$bit]
}
for {set group 0} {$group < 16} {incr group} {
  set bits [dict get $count_n $group]
  eco_cell eco_count_low_$group AND4x2_ASAP7_75t_SL [list A [dict get $bits 0] B [dict get $bits 1] \
    C [dict get $bits 2] D [dict get $bits 3] Y eco_count_low_$group]
  eco_cell eco_count_high_$group AND3x2_ASAP7_75t_SL [list A [dict get $bits 4] B [dict get $bits 5] \
    C [dict get $bits 6] Y eco_count_high_$group]
}
for {set pair 0} {$pair < 8} {incr pair} {
  set even [expr {2 * $pair}]
  set odd [expr {2 * $pair + 1}]
  eco_cell eco_zero_16_$pair AO33x2_ASAP7_75t_SL [list A1 [dict get $wdata_n 16] A2 eco_count_low_$even \
    A3 eco_count_high_$even B1 eco_group_select_16 B2 eco_count_low_$odd B3 eco_count_high_$odd Y eco_zero_16_$pair]
}
set level 16
set width 8
foreach bit {17 18 19} {
  for {set pair 0} {$pair < $width / 2} {incr pair} {
    set name [expr {$bit == 19 ? "eco_count_nonzero" : "eco_zero_${bit}_$pair"}]
    set master [expr {$bit == 19 ? "AOI22x1_ASAP7_75t_SL" : "AO22x2_ASAP7_75t_SL"}]
    eco_cell $name $master [list A1 [dict get $wdata_n $bit] A2 eco_zero_${level}_[expr {2 * $pair}] \
      B1 eco_group_select_$bit B2 eco_zero_${level}_[expr {2 * $pair + 1}] Y $name]
  }
  set level $bit
  set width [expr {$width / 2}]
}
eco_cell eco_count_zero INVx1_ASAP7_75t_L {A eco_count_nonzero Y eco_count_zero}

# The launch is accepted only with a nonzero count.
eco_cell eco_launch_write AND2x2_ASAP7_75t_SL [list A $launch_write B eco_count_nonzero Y eco_launch_write]
foreach iterm $accept_pins {
  $iterm disconnect
  $iterm connect [eco_net eco_launch_write]
}

# STATUS2[2]: set by a dropped launch, cleared by a write of 1, reset with the core. It sits on
# the clock leaf and scan chain of STATUS2[1], right after it in the chain.
set status2_2_name "u_spine.u_shared.u_control.status2\\\[2\\\]\$_DFF_P_"
set chain_next {}
foreach iterm [[pin_net $status2_1 QN] getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_next $iterm
  }
}
if {[llength $chain_next] != 1} {
  error "eco: STATUS2\[1\] should feed one scan input, not [llength $chain_next]"
}
set chain_next [lindex $chain_next 0]
eco_cell eco_status2_clear_n OR3x1_ASAP7_75t_L [list A [dict get $wdata_n 2] B [dict get $select_n status2] \
  C $write_finish_n Y eco_status2_clear_n]
eco_cell eco_status2 INVx1_ASAP7_75t_L {A eco_status2_n Y eco_status2}
eco_cell eco_status2_next AO33x2_ASAP7_75t_L [list A1 $reset_released A2 eco_count_zero A3 $launch_write \
  B1 $reset_released B2 eco_status2_clear_n B3 eco_status2 Y eco_status2_next]
set status2_2 [eco_cell $status2_2_name SDFHx1_ASAP7_75t_L [list CLK [pin_net $status2_1 CLK] \
  D eco_status2_next SE [pin_net $status2_1 SE] SI [pin_net $status2_1 QN] QN eco_status2_n]]
$chain_next disconnect
$chain_next connect [eco_net eco_status2_n]

# Read data. ID wins when no later select of the read multiplexer is set, and then bit 0 becomes
# 0 and bit 1 becomes 1. STATUS2 wins bit 2 unless WARP_PC, WG_STATE or WG_COUNT is selected.
eco_cell eco_select_table_or_group NAND3x1_ASAP7_75t_L [list A [dict get $select_n warp_pc] \
  B [dict get $select_n group_state] C [dict get $select_n count] Y eco_select_table_or_group]
eco_cell eco_select_state_or_status NAND3x1_ASAP7_75t_L [list A [dict get $select_n warp_state] \
  B [dict get $select_n status2] C [dict get $select_n status] Y eco_select_state_or_status]
eco_cell eco_id_read_n OR4x1_ASAP7_75t_L [list A $finish_n B [dict get $select_n id] \
  C eco_select_table_or_group D eco_select_state_or_status Y eco_id_read_n]
eco_cell eco_id_read INVx1_ASAP7_75t_L {A eco_id_read_n Y eco_id_read}
eco_cell eco_status2_read NOR3x1_ASAP7_75t_L [list A $finish_n B [dict get $select_n status2] \
  C eco_select_table_or_group Y eco_status2_read]
eco_cell eco_status2_read_n INVx1_ASAP7_75t_L {A eco_status2_read Y eco_status2_read_n}

eco_cell eco_read_data_0 AND2x2_ASAP7_75t_L [list A [dict get $read_data_next 0] B eco_id_read_n Y eco_read_data_0]
eco_cell eco_read_data_1 OR2x2_ASAP7_75t_L [list A [dict get $read_data_next 1] B eco_id_read Y eco_read_data_1]
eco_cell eco_read_data_2 AO22x1_ASAP7_75t_L [list A1 eco_status2_read A2 eco_status2 \
  B1 eco_status2_read_n B2 [dict get $read_data_next 2] Y eco_read_data_2]
foreach bit {0 1 2} {
  set pin [[register "u_control.access_rdata\[$bit\]"] findITerm D]
  $pin disconnect
  $pin connect [eco_net eco_read_data_$bit]
}

puts "eco: [llength $added] cells added"

# Placement
# Each new cell starts at the mean of the standing cells that it connects to,
# or of its new neighbours for cells with none, and is then legalized with
# every standing cell locked.
set placed {}
foreach cell $added {
  set origins {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[lsearch -exact $added $inst] < 0 && [llength [$net getITerms]] <= 20} {
        lappend origins [$inst getLocation]
      }
    }
  }
  if {[llength $origins] > 0} {
    dict set placed $cell $origins
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach cell $added {
    if {[dict exists $placed $cell]} {
      continue
    }
    set origins {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $cell && [dict exists $placed $inst]} {
          lappend origins {*}[dict get $placed $inst]
        }
      }
    }
    if {[llength $origins] > 0} {
      dict set placed $cell $origins
    }
  }
}
foreach cell $added {
  if {![dict exists $placed $cell]} {
    error "eco: no place found for [$cell getName]"
  }
  set x 0
  set y 0
  set origins [dict get $placed $cell]
  foreach origin $origins {
    incr x [lindex $origin 0]
    incr y [lindex $origin 1]
  }
  set count [llength $origins]
  $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
  $cell setPlacementStatus PLACED
}

set standing {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
check_placement

filler_placement $design(fill)
global_connect

# Routes
# Every signal net with a new or changed pin is routed again from its guides.
# The clock leaf keeps its wire, and the router adds the new flop's branch.
set touched {}
foreach cell $added {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach iterm [concat $accept_pins [list $chain_next]] {
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
}
dict set touched [$launch_write getName] $launch_write
foreach bit {0 1 2} {
  set net [dict get $read_data_next $bit]
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets with a new or changed pin"
global_route -end_incremental
detailed_route -output_drc $eco_build/reports/eco_drc.rpt \
  -bottom_routing_layer $design(min_layer) -top_routing_layer $design(max_layer)
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "eco: $violations router violations left, see reports/eco_drc.rpt"
}
check_placement
save_stage $eco_build eco

# Record
set channel [open $eco_build/reports/eco_cells.txt w]
foreach cell $added {
  puts $channel "[$cell getName] [[$cell getMaster] getName] [$cell getLocation]"
}
close $channel
set channel [open $eco_build/reports/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

set chains [open $design(build)/reports/scan_chains.txt]
set lines [split [string trimright [read $chains] "\n"] "\n"]
close $chains
set index -1
foreach line $lines {
  incr index
  lassign [split $line " "] chain clock name
  if {$name eq [$status2_1 getName]} {
    break
  }
}
if {$name ne [$status2_1 getName]} {
  error "eco: STATUS2\[1\] is not in the scan chain list"
}
set lines [linsert $lines [expr {$index + 1}] "$chain $clock [$status2_2 getName]"]
set channel [open $eco_build/reports/scan_chains.txt w]
puts $channel [join $lines "\n"]
close $channel

extract_parasitics -ext_model_file $kit(rcx) -for_timing
report_stage $eco_build/reports/eco.rpt "wiu_eco routed, slow and fast corners, extracted wires"
