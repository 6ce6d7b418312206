# floorplan settings, in um
set ::mds(sram) RM_IHPSG13_1P_512x64_c2_bm_bist
set ::mds(site_width) 0.48
set ::mds(row_height) 3.78
set ::mds(margin_x) 9.60
set ::mds(margin_y) 30.24
set ::mds(halo) 10.0
set ::mds(pin_channel) 120.0
# the gap between the bank columns carries the nets that cross a row of macros; at 26.72 um it was full on
# route-6, whose nets went round by the corridor and overflowed over the macros once the ECO buffered them
set ::mds(column_gap) 80.0
# global-route cell of 15 Metal2 tracks; the east bank column starts on its grid
set ::mds(gcell) 7.2
# the corridor holds the region buffer (299,000 um2 of flops in route-1) beside the boundary and carries the
# bank buses past it; at 180 um its rows were full and routing failed where the buses turned into it, so it
# takes the width that the always-on region gives up when the list macros turn to columns, less the wider
# column gap
set ::mds(corridor) 342.4
set ::mds(boundary_gap) 4.80
set ::mds(clamp_strip) 40.0
set ::mds(merge_channel) 200.0
set ::mds(region_density) 0.62

# supply taps and bars
set ::mds(tap_length) 40.0
set ::mds(tap_depth) 12.0
# the supply bars carry a domain's current along the edge from its taps, so they take most of the margin;
# 3 + 12 + 3 + 10 um leaves 2.24 um of the 30.24 um margin at the die edge
set ::mds(bar_width) 12.0
set ::mds(ground_bar_width) 10.0
set ::mds(bar_spacing) 3.0
set ::mds(strap_width) 6.0
set ::mds(strap_pitch) 60.0
set ::mds(macro_strap_width) 3.0
set ::mds(macro_strap_pitch) 12.0

set ::mds(geometry_file) $::env(OBJECTS_DIR)/floorplan_geometry.tcl
if {[file exists $::mds(geometry_file)]} {
  source $::mds(geometry_file)
}

# domain of an instance from its name: u_sw and u_iso keep their module in synthesis, and the flat
# netlist writes the hierarchy as u_sw/, u_sw. or u_sw\/
proc mds_domain_of_name {name} {
  if {[regexp {^u_sw(/|\.|\\/)} $name]} {
    return sw
  }
  if {[regexp {^u_iso(/|\.|\\/)} $name]} {
    return iso
  }
  return aon
}

# a clamp is a kit gate of u_iso kept by name; the flow's buffers on the clamped nets are no clamps
proc mds_is_clamp {inst} {
  return [expr {[mds_domain_of_name [$inst getName]] eq "iso" && [string match *u_gate [$inst getName]]}]
}

proc mds_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc mds_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc mds_snap {value pitch} {
  return [expr {round(ceil($value / $pitch - 1e-6)) * $pitch}]
}

# west edge of the east bank column: at least the column gap from the west column, on a global-route cell
# edge, so that no cell of the router straddles that macro's west side
proc mds_east_column_x {x0 sram_width} {
  return [mds_snap [expr {$x0 + $sram_width + $::mds(column_gap)}] $::mds(gcell)]
}

# macros of one domain in name order, with numbers compared as numbers
proc mds_macros {domain} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [mds_domain_of_name [$inst getName]] eq $domain} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# switched-domain membership; cells that the flow adds (ties, port and repair buffers, clock buffers) get no
# name of the hierarchy, so a new cell joins the switched domain when every load it drives is a switched
# cell or a clamp input, which keeps VDD nets unbuffered inside the switched region
proc mds_switched_cells {} {
  set block [ord::get_db_block]
  set members [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {[mds_domain_of_name [$inst getName]] eq "sw"} {
        dict set members $inst 1
      }
      continue
    }
    switch [mds_domain_of_name [$inst getName]] {
      sw {
        dict set members $inst 1
      }
      aon {
        if {![regexp {^u_aon(/|\.|\\/)} [$inst getName]]} {
          lappend pending $inst
        }
      }
      iso {
        if {![mds_is_clamp $inst]} {
          lappend pending $inst
        }
      }
    }
  }

  # a cell that drives nothing (a dummy load of the clock tree, a diode) follows the cells that drive it
  set dead_ends [dict create]
  foreach inst $pending {
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
        set used 1
      }
    }
    if {!$used} {
      dict set dead_ends $inst 1
    }
  }

  set changed 1
  while {$changed} {
    set changed 0
    set still {}
    foreach inst $pending {
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
          incr outside
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set other [$load getInst]
          incr loads
          if {[dict exists $dead_ends $other]} continue
          if {[dict exists $members $other]} continue
          if {[mds_is_clamp $other] && [[$load getMTerm] getName] eq "B_N"} continue
          incr outside
        }
      }
      if {$loads > 0 && $outside == 0} {
        dict set members $inst 1
        set changed 1
      } else {
        lappend still $inst
      }
    }
    set pending $still
  }

  foreach inst [dict keys $dead_ends] {
    set drivers 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        incr outside
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        incr drivers
        if {![dict exists $members [$driver getInst]]} {
          incr outside
        }
      }
    }
    if {$drivers > 0 && $outside == 0} {
      dict set members $inst 1
    }
  }
  return [dict keys $members]
}
