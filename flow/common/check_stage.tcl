source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS IN EVERY MODE
# The flow's own reading comes first; sign-off's modes follow and are read on
# top of it, which only replaces constraints.
# The SDC runs at global level and sets its own "mode", hence sdc_mode here.
foreach sdc_mode {flow func shift} {
  if {$sdc_mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $sdc_mode
  }
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  foreach line [split $messages \n] {
    if {[regexp {STA-[0-9]+\].* not found\.$} $line]} {
      lappend failures "$sdc_mode mode: $line"
    }
  }
  if {$sdc_mode eq "flow"} {
    # UNCONSTRAINED ENDPOINTS
    # Before the chains are stitched, scan inputs and the tied scan outputs
    # have no path yet.
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set report [sta::redirect_string_end]
    set stitched [expr {$stage ni {synth floorplan}}]
    set listing 0
    foreach line [split $report \n] {
      if {[regexp {^Warning: There (is|are) [0-9]+ (unconstrained endpoint|unclocked|combinational loop)} $line]} {
        set listing 1
        continue
      } elseif {[regexp {^Warning:} $line]} {
        set listing 0
        continue
      }
      set name [string trim $line]
      if {!$listing || $name eq ""} {
        continue
      }
      if {!$stitched && [regexp {(/SI$|^scan_out\[)} $name]} {
        continue
      }
      # An asynchronous input is bounded by set_max_delay alone.
      set pins [get_pins -quiet $name]
      if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
        continue
      }
      lappend failures "unconstrained or unclocked: $name"
    }
  }
}
unset -nocomplain ::env(SIGNOFF_MODE)

# MACROS
if {$stage ne "synth"} {
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  # SUPPLIES
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more supply pins unconnected"
  }
  # Until cells are legalized on rows, only the grid and the fixed cells are judged.
  set grid_options [expr {$stage in {floorplan place} ? "-floorplanning" : ""}]
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name {*}$grid_options} message]} {
      lappend failures "power grid of $net_name: $message"
    }
  }
}

# LEGAL PLACEMENT
if {$stage ni {synth floorplan place}} {
  if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
  }
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAIL ($stage): $failure"
  }
  error "check after $stage: [llength $failures] failures"
}
puts "CHECK PASS ($stage)"
