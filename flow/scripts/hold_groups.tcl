# ----------------------------------------------------------------------------
# hold_groups.tcl
# Worst hold slack by port group and internal paths
# ----------------------------------------------------------------------------

# Port groups, in report order. Ports that a group names but the design
# lacks are left out, so one list serves both modes and both revisions.
set ::hold_port_groups [list \
  "request inputs"    input  {req_valid req_addr[*] req_window[*] req_tag[*] req_write} \
  "resp_ready"        input  {resp_ready} \
  "table inputs"      input  {tbl_req_ready tbl_resp_valid tbl_resp_data[*] tbl_resp_id[*] tbl_resp_error} \
  "ring inputs"       input  {ring_in_valid ring_in_data[*]} \
  "scan inputs"       input  {scan_in[*]} \
  "test controls"     input  {scan_en scan_mode} \
  "resets"            input  {rst_n ring_rst_n} \
  "req_ready"         output {req_ready} \
  "response outputs"  output {resp_valid resp_tag[*] resp_addr[*] resp_device[*] resp_fault[*]} \
  "table outputs"     output {tbl_req_valid tbl_req_addr[*] tbl_req_id[*] tbl_resp_ready} \
  "ring outputs"      output {ring_out_valid ring_out_data[*]} \
  "scan outputs"      output {scan_out[*]}]

# Clock pins of the registers and of the SRAMs, whose Liberty has timing
# arcs but no flop, so that all_registers leaves them out
proc hold_internal_starts { } {
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk CLK} } {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Worst path end among those found, as {slack startpoint endpoint}, or
# {INF - -} when no path is constrained for hold
proc hold_worst { path_ends } {
  set worst [list INF - -]
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if { $slack eq "INF" || $slack eq "" } {
      continue
    }
    if { [lindex $worst 0] eq "INF" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                             [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# {group {slack startpoint endpoint}} for every port group found and for
# the internal paths. An internal path starts at a register or SRAM clock
# pin and ends anywhere but at a port. Endpoints are taken one path each,
# so that a port path does not hide an internal one to the same register.
proc hold_group_slacks { {corner ""} } {
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set result [dict create]
  foreach {group direction names} $::hold_port_groups {
    set ports [get_ports -quiet $names]
    if { [llength $ports] == 0 } {
      continue
    }
    if { $direction eq "input" } {
      set ends [find_timing_paths {*}$scope -path_delay min -from $ports -group_path_count 1]
    } else {
      set ends [find_timing_paths {*}$scope -path_delay min -to $ports -group_path_count 1]
    }
    dict set result $group [hold_worst $ends]
  }

  set internal {}
  set ends [find_timing_paths {*}$scope -path_delay min -from [hold_internal_starts] \
              -group_path_count 200 -endpoint_path_count 1]
  foreach path_end $ends {
    if { ![[get_property $path_end endpoint] is_top_level_port] } {
      lappend internal $path_end
    }
  }
  if { [llength $ends] > 0 && [llength $internal] == 0 } {
    utl::error FLW 970 "The 200 worst hold paths from registers all end at ports, so the internal figure is not known."
  }
  dict set result internal [hold_worst $internal]
  return $result
}

proc hold_format { value } {
  return [expr {$value eq "INF" ? "none" : [format %.1f $value]}]
}
