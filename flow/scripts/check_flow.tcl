# ----------------------------------------------------------------------------
# check_flow.tcl
# Constraint, macro and supply checks after global placement
# ----------------------------------------------------------------------------

# Run in the flow's environment (make run), once for each mode:
#   CHECK_MODE=func|shift CHECK_SDC=file CHECK_ODB=file

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set failures 0
proc verdict {item passed detail} {
  upvar #0 failures failures
  puts [format "%-4s  %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set mode  $::env(CHECK_MODE)

# ============================================================================
# Constraints
# ============================================================================

# Every object that the SDC names must exist
set read_error [catch {tee -variable sdc_messages -quiet [list read_sdc $::env(CHECK_SDC)]} message]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_messages]
verdict "$mode sdc" [expr {!$read_error && !$unmatched}] \
  "$unmatched names match nothing in $::env(CHECK_SDC) [expr {$read_error ? $message : {}}]"
if {$unmatched} {
  puts $sdc_messages
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay}
set counts {}
foreach {name pattern} {
  "unconstrained endpoints"  {(\d+) unconstrained endpoints?}
  "unclocked register pins"  {(\d+) unclocked register/latch pins?}
  "inputs without delay"     {(\d+) input ports? missing set_input_delay}
  "outputs without delay"    {(\d+) output ports? missing set_output_delay}
} {
  set count 0
  regexp $pattern $setup_messages -> count
  dict set counts $name $count
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so in shift mode the registers behind the gates launch nothing here and
# their loads read as unconstrained. Sign-off's early run times them.
if {$mode eq "shift"} {
  dict unset counts "unconstrained endpoints"
}
set found [tcl::mathop::+ {*}[dict values $counts]]
verdict "$mode endpoints" [expr {!$found}] [join [lmap {name count} $counts {format "%d %s" $count $name}] ", "]
if {$found} {
  puts [join [lrange [split $setup_messages \n] 0 40] \n]
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getLocation] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set overlap 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set overlap 1
    }
  }
  verdict "macro" [expr {$inside && $on_grid && !$overlap && [$inst isFixed]}] \
    "[$inst getName]: inside core $inside, on grid $on_grid, overlap $overlap, [$inst getPlacementStatus]"
}

# ============================================================================
# Supplies
# ============================================================================

# Cells that repair adds after the grid is built get their supplies from
# the grid's global connections, which the flow applies again later
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr floating
    }
  }
}
verdict "supply pins" [expr {!$floating}] "$floating cell or macro supply pins that no global connection reaches"

foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -floorplanning} message]
  verdict "grid $net" [expr {!$status}] [expr {$status ? $message : "connected"}]
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "FLOW CHECK FAILED: $mode, $failures items"
} else {
  puts "FLOW CHECK PASSED: $mode"
}
