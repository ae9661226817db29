# PORT BUDGETS AGAINST THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# SRAM CLOCK PINS ONTO THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, tapped from the ungated part
# of the tree at the latest point that still reaches the SRAM a margin ahead
# of the earliest flop that drives its inputs. Later, every input would need
# hold buffers that then break setup. The margin covers the growth of the
# estimate at global route (S3 reached 382 ps there against 258 ps for the
# flops it feeds, after a tap chosen with no margin).
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_delay 30.0
set sram_margin 40.0
if {[info exists ::sram_clock_roots]} {
  # clock nets driven by a tree buffer with no clock gate above it
  set taps {}
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(clkbuf|delaybuf)} [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
        set upstream [[$driver findITerm A] getNet]
        set gated 0
        while {[$upstream getBTermCount] == 0} {
          set up_driver ""
          foreach up [$upstream getITerms] {
            if {[$up isOutputSignal]} {
              set up_driver [$up getInst]
            }
          }
          if {$up_driver eq "" || [string match ICG* [[$up_driver getMaster] getName]]} {
            set gated 1
            break
          }
          set upstream [[$up_driver findITerm A] getNet]
        }
        if {!$gated} {
          set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
          lappend taps [list $net $arrival]
        }
      }
    }
  }

  dict for {name root} $::sram_clock_roots {
    set sram [$block findInst $name]
    set inputs [get_pins -quiet "$name/wd_in* $name/addr_in* $name/we_in $name/ce_in"]
    set earliest ""
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $start direction] ne "input" || ![string match */CLK [get_full_name $start]]} {
        continue
      }
      set arrival [get_property $start arrival_max_rise]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] ${name}_clock_buffer]
    set sram_net [odb::dbNet_create $block ${name}_clock]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    set box [$sram getBBox]
    set outward [expr {2 * $x > [$box xMin] + [$box xMax] ? 3000 : -3000}]
    $buffer setLocation [expr {$x + $outward}] $y
    $buffer setPlacementStatus PLACED

    # The wire from the tap to the buffer counts as much as the buffer, so
    # each tap is tried from the latest down, and the estimate decides.
    set chosen ""
    set reach 0
    foreach tap [lsort -real -decreasing -index 1 $taps] {
      lassign $tap net arrival
      if {$arrival + $buffer_delay > $earliest - $sram_margin} {
        continue
      }
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set reach [get_property [get_pins $name/clk] arrival_max_rise]
      if {$reach <= $earliest - $sram_margin} {
        set chosen $net
        break
      }
      [$buffer findITerm A] disconnect
    }
    if {$chosen eq ""} {
      set chosen [lindex [lsort -real -index 1 $taps] 0 0]
      [$buffer findITerm A] connect $chosen
      estimate_parasitics -placement
      set reach [get_property [get_pins $name/clk] arrival_max_rise]
    }
    puts [format "clock: %s tapped at %s, reached at %.0f ps, earliest driver at %.0f ps" \
      $name [$chosen getName] $reach $earliest]
  }
  estimate_parasitics -placement
}

# TIMING REPAIR
# HB delay cells are freed for hold, since each SRAM input needs about 50 ps.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] unique_names.tcl]
