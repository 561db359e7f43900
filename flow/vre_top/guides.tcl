# -----------------------------------------------------------------------------
# guides.tcl  Port units held south of the SRAM row
# -----------------------------------------------------------------------------

# The AXI4, AXI4-Lite and stream logic belongs between the south edge and
# the SRAM row, under its ports. Global placement starts every cell at the
# middle of its region and may push a unit out on the wrong side of the row.
# A region holds these units there, with their registers and the logic that
# feeds them or their output ports. Global placement keeps other cells out
# of a region, so each is sized to its own cells at 60% density. Repair
# buffers join no group and may still enter it.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set ::guide_fill 0.60

# -----------------------------------------------------------------------------
# Members of a region
# -----------------------------------------------------------------------------

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential] && ![$master isBlock]}
}

# Logic behind the given input pins, back to registers, macros and ports
proc claim_cone {iterms claimed_name} {
  upvar #0 $claimed_name claimed
  set found {}
  set stack $iterms
  while {[llength $stack]} {
    set iterm [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[info exists claimed([$inst getId])] || ![is_logic $inst]} {
        continue
      }
      set claimed([$inst getId]) 1
      lappend found $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend stack $input
        }
      }
    }
  }
  return $found
}

# A guide's registers match its patterns, and the logic in their fan-in
# and in that of its output ports is claimed in the order of the guides
proc make_guide {name units exclude ports} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set members {}
  foreach inst [$block getInsts] {
    foreach unit $units {
      if {[string match $unit.* [$inst getName]] && ![string match $exclude [$inst getName]]} {
        lappend members $inst
        set ::guide_claimed([$inst getId]) 1
      }
    }
  }
  if {![llength $members]} {
    error "guides.tcl: no register of $units"
  }
  set registers [llength $members]

  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked]} {
        lappend inputs $iterm
      }
    }
  }
  set port_boxes {}
  foreach bterm [$block getBTerms] {
    foreach pattern $ports {
      if {[string match $pattern [$bterm getName]]} {
        lappend port_boxes [$bterm getBBox]
        if {[$bterm getIoType] eq "OUTPUT"} {
          foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal]} {
              lappend inputs $iterm
              set inst [$iterm getInst]
              if {![info exists ::guide_claimed([$inst getId])] && [is_logic $inst]} {
                set ::guide_claimed([$inst getId]) 1
                lappend members $inst
                foreach input [$inst getITerms] {
                  if {[$input isInputSignal]} {
                    lappend inputs $input
                  }
                }
              }
            }
          }
        }
      }
    }
  }
  lappend members {*}[claim_cone $inputs ::guide_claimed]

  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  # The region spans the full height from the core's south edge to the SRAM
  # row, centred on the units' ports and as wide as their area needs
  set sram_bottom ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set y [[$inst getBBox] yMin]
      if {$sram_bottom eq "" || $y < $sram_bottom} {
        set sram_bottom $y
      }
    }
  }
  if {$sram_bottom eq "" || ![llength $port_boxes]} {
    error "guides.tcl: no SRAM row or no port of the units"
  }
  set port_min [lindex [lsort -integer [lmap box $port_boxes { $box xMin }]] 0]
  set port_max [lindex [lsort -integer [lmap box $port_boxes { $box xMax }]] end]

  set height [ord::dbu_to_microns [expr {$sram_bottom - [$core yMin]}]]
  set width  [expr {$area / $::guide_fill / $height}]
  set middle [ord::dbu_to_microns [expr {($port_min + $port_max) / 2}]]
  set x_low  [expr {max([ord::dbu_to_microns [$core xMin]], $middle - $width / 2)}]
  set x_high [expr {min([ord::dbu_to_microns [$core xMax]], $x_low + $width)}]

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x_low] [$core yMin] [ord::microns_to_dbu $x_high] $sram_bottom
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }

  puts [format "Guides: %s, %d cells (%d registers, %.0f um2) in x %.1f to %.1f, y up to %.1f um" \
    $name [llength $members] $registers $area $x_low $x_high [ord::dbu_to_microns $sram_bottom]]
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

array set ::guide_claimed {}
make_guide south_west {u_stream_output u_lite_regs} {} {m_axis_* s_axil_* irq}

# The pair buffer stays out, to sit beside the SRAMs that it fills
make_guide south_east {u_brick_path.u_read_master} {*fill_buffer*} {m_axi_*}
