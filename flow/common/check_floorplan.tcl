# -----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets on a placed level
# -----------------------------------------------------------------------------

# Run by tclsh with the level's name and its files:
#   tclsh check_floorplan.tcl LEVEL CONFIG_MK FLOORPLAN_DEF PLACED_DEF LEF...

lassign $argv level config_file floorplan_def placed_def
set lef_files [lrange $argv 4 end]

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# -----------------------------------------------------------------------------
# Targets by level
# -----------------------------------------------------------------------------

set targets {
  vre_tile {
    utilization 68  aspect 1.2  top_layer M6  supply_layer M6  chains 8  macros {}
    south {bus_in_* ret_out_* scan_in_* clk}
    north {bus_out_* ret_in_* scan_out_*}
    pairs {{bus_in_ bus_out_} {ret_out_ ret_in_} {scan_in_ scan_out_}}
  }
  vre_top {
    utilization {}  aspect {}  top_layer M7  supply_layer M9  chains 32
    macros {fakeram_256x128 {N FN} vre_tile {N}}
    south {clk lite_clk_en rst_n lite_rst_n m_axi_* m_axis_* s_axil_* irq scan_*}
    north {}
    pairs {}
  }
}
if {![dict exists $targets $level]} {
  error "check_floorplan.tcl: no targets for $level"
}
set target [dict get $targets $level]

# -----------------------------------------------------------------------------
# Cell sizes
# -----------------------------------------------------------------------------

foreach lef $lef_files {
  set macro ""
  foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s+CLASS\s+(\S+)} $line -> class]} {
      set cell_class($macro) $class
    }
    if {$macro ne "" && [regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set cell_area($macro) [expr {$width * $height}]
      set cell_size($macro) [list $width $height]
    }
  }
}

# -----------------------------------------------------------------------------
# DEF contents
# -----------------------------------------------------------------------------

# Fills arrays in the namespace given: die, rows, components with master and
# place, pins with layer and place, the terminals of each net, and the layers
# of the supply wires.
proc read_def {space path} {
  namespace eval $space {
    variable units 1000
    variable die {}
    variable rows {}
    variable component
    variable pin
    variable pin_layer
    variable net_terms
    variable supply_layer
  }
  upvar #0 ${space}::units units ${space}::die die ${space}::rows rows \
    ${space}::component component ${space}::pin pin ${space}::pin_layer pin_layer \
    ${space}::net_terms net_terms ${space}::supply_layer supply_layer
  set section ""
  set name ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS) } $line -> section]} {
      continue
    }
    if {[regexp {^END } $line]} {
      set section ""
      continue
    }
    switch $section {
      COMPONENTS {
        if {[regexp {^\s+- (\S+) (\S+)} $line -> name master]} {
          set component($name) [list $master {} {} {}]
        }
        if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
          set component($name) [list [lindex $component($name) 0] $x $y $orient]
        }
      }
      PINS {
        if {[regexp {^\s+- (\S+) } $line -> name]} {
        } elseif {[regexp {\+ LAYER (\S+)} $line -> layer]} {
          set pin_layer($name) $layer
        } elseif {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
          set pin($name) [list $x $y]
        }
      }
      NETS {
        if {[regexp {^\s+- (\S+)} $line -> name]} {
          set net_terms($name) {}
        }
        foreach {all inst term} [regexp -all -inline {\( (\S+) (\S+) \)} $line] {
          lappend net_terms($name) [list $inst $term]
        }
      }
      SPECIALNETS {
        if {[regexp {(?:ROUTED|NEW) (\S+) } $line -> layer]} {
          set supply_layer($layer) 1
        }
      }
      default {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
          set die [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)} $line -> x y count step]} {
          lappend rows [list $x $y [expr {$x + $count * $step}]]
        }
      }
    }
  }
}

read_def floorplan $floorplan_def
read_def placed $placed_def
set units $placed::units

proc um {value} {
  global units
  expr {double($value) / $units}
}

lassign $placed::die die_x0 die_y0 die_x1 die_y1
set die_width  [um [expr {$die_x1 - $die_x0}]]
set die_height [um [expr {$die_y1 - $die_y0}]]

# Core from the rows, one row height above the highest row
set row_height 0.27
set core_x0 1e12; set core_y0 1e12; set core_x1 -1e12; set core_y1 -1e12
foreach row $placed::rows {
  lassign $row x y x_end
  set core_x0 [expr {min($core_x0, [um $x])}]
  set core_y0 [expr {min($core_y0, [um $y])}]
  set core_x1 [expr {max($core_x1, [um $x_end])}]
  set core_y1 [expr {max($core_y1, [um $y] + $row_height)}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

puts [format "%s: die %.3f x %.3f um, core %.3f x %.3f um" $level $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

set aspect_limit [dict get $target aspect]
if {$aspect_limit ne ""} {
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  verdict [expr {$aspect <= $aspect_limit}] [format "aspect 1:%.3f, limit 1:%s" $aspect $aspect_limit]
}

# Utilization at the start counts the floorplan's logic cells, taps aside
set utilization_target [dict get $target utilization]
if {$utilization_target ne ""} {
  set logic_area 0.0
  foreach {name component} [array get floorplan::component] {
    set master [lindex $component 0]
    if {![info exists cell_area($master)]} {
      error "check_floorplan.tcl: no LEF size for $master"
    }
    if {![string match TAPCELL* $master]} {
      set logic_area [expr {$logic_area + $cell_area($master)}]
    }
  }
  set utilization [expr {100.0 * $logic_area / $core_area}]
  verdict [expr {abs($utilization - $utilization_target) <= 1.0}] \
    [format "utilization at the start %.1f%%, target %s%% within 1 point" $utilization $utilization_target]
}

# Every placed cell inside the core, none in the margin kept for pins
set outside 0
foreach {name component} [array get placed::component] {
  lassign $component master x y
  set x [um $x]
  set y [um $y]
  if {$x < $core_x0 - 1e-6 || $y < $core_y0 - 1e-6 || $x > $core_x1 || $y > $core_y1} {
    incr outside
  }
}
verdict [expr {$outside == 0}] "$outside cells outside the core rows"

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

proc layer_number {layer} {
  if {[regexp {^M(\d+)$} $layer -> number]} {
    return $number
  }
  return 99
}
set top_layer [dict get $target top_layer]

regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} [read_text $config_file] -> routing_layer
verdict [expr {[info exists routing_layer] && [layer_number $routing_layer] <= [layer_number $top_layer]}] \
  "flow routes signals up to [expr {[info exists routing_layer] ? $routing_layer : {an unset layer}}], limit $top_layer"

set high {}
foreach {pin layer} [array get placed::pin_layer] {
  if {[layer_number $layer] > [layer_number $top_layer]} {
    lappend high $pin
  }
}
set supply_top [dict get $target supply_layer]
foreach layer [array names placed::supply_layer] {
  if {[layer_number $layer] > [layer_number $supply_top]} {
    lappend high "supply on $layer"
  }
}
verdict [expr {![llength $high]}] "pins up to $top_layer and supply wires up to $supply_top ([llength $high] above)"

# -----------------------------------------------------------------------------
# Pin sides and offsets
# -----------------------------------------------------------------------------

proc on_side {pin side} {
  global die_y0 die_y1
  lassign $placed::pin($pin) x y
  switch $side {
    south { expr {$y - $die_y0 < 200} }
    north { expr {$die_y1 - $y < 200} }
  }
}

foreach side {south north} {
  if {![llength [dict get $target $side]]} {
    continue
  }
  set wrong {}
  set count 0
  foreach pattern [dict get $target $side] {
    foreach pin [array names placed::pin $pattern] {
      incr count
      if {![on_side $pin $side]} {
        lappend wrong $pin
      }
    }
  }
  verdict [expr {$count > 0 && ![llength $wrong]}] \
    "$count pins on the $side edge, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

foreach pair [dict get $target pairs] {
  lassign $pair south_prefix north_prefix
  set checked 0
  set moved {}
  foreach pin [array names placed::pin ${south_prefix}*] {
    set twin $north_prefix[string range $pin [string length $south_prefix] end]
    if {![info exists placed::pin($twin)]} {
      lappend moved "$pin (no $twin)"
      continue
    }
    incr checked
    if {[lindex $placed::pin($pin) 0] != [lindex $placed::pin($twin) 0]} {
      lappend moved $pin
    }
  }
  verdict [expr {$checked > 0 && ![llength $moved]}] \
    "$checked ${south_prefix}* pins at the x of their ${north_prefix}* twins, [llength $moved] not [lrange $moved 0 4]"
}

if {[info exists placed::pin(clk)] && [llength [dict get $target pairs]]} {
  set offset [expr {abs([um [lindex $placed::pin(clk) 0]] - $die_width / 2)}]
  verdict [expr {$offset <= 0.5}] [format "clk %.3f um from the middle of the south edge" $offset]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set allowed [dict get $target macros]
set macros 0
set turned {}
foreach {name component} [array get placed::component] {
  lassign $component master x y orient
  if {[info exists cell_class($master)] && $cell_class($master) eq "BLOCK"} {
    incr macros
    if {![dict exists $allowed $master] || $orient ni [dict get $allowed $master]} {
      lappend turned "$name $orient"
    }
  }
}
verdict [expr {![llength $turned]}] "$macros macros, [llength $turned] in an orientation not allowed [lrange $turned 0 4]"

# -----------------------------------------------------------------------------
# Tile grid and channels
# -----------------------------------------------------------------------------

# Tiles stand in a regular grid, each within 1:1.2, with plain channels of at
# most 10 um between neighbours.
set tile_x {}
set tile_y {}
foreach {name component} [array get placed::component] {
  lassign $component master x y orient
  if {$master eq "vre_tile"} {
    lappend tile_x [um $x]
    lappend tile_y [um $y]
  }
}
if {[llength $tile_x] && [info exists cell_size(vre_tile)]} {
  lassign $cell_size(vre_tile) tile_width tile_height
  set ratio [expr {max($tile_width, $tile_height) / min($tile_width, $tile_height)}]
  verdict [expr {$ratio <= 1.2}] [format "tile aspect 1:%.3f, limit 1:1.2" $ratio]
  set columns [lsort -real -unique $tile_x]
  set rows [lsort -real -unique $tile_y]
  verdict [expr {[llength $columns] * [llength $rows] == [llength $tile_x]}] \
    "[llength $tile_x] tiles in a grid of [llength $columns] columns by [llength $rows] rows"
  set widest 0.0
  foreach {axis size} [list $columns $tile_width $rows $tile_height] {
    for {set k 1} {$k < [llength $axis]} {incr k} {
      set gap [expr {[lindex $axis $k] - [lindex $axis [expr {$k - 1}]] - $size}]
      set widest [expr {max($widest, $gap)}]
    }
  }
  verdict [expr {$widest <= 10.0 + 1e-6 && $widest > 0}] [format "widest channel between tiles %.3f um, limit 10 um" $widest]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each chain is followed from its scan-in pin to its scan-out pin, from SI
# to SI through the buffers and inverters that repair may have put between
# QN and the next flop. Every scan flop must lie on exactly one chain.
foreach {net terms} [array get placed::net_terms] {
  foreach term $terms {
    lassign $term inst pin
    if {$pin in {QN Y}} {
      set driven_by($inst) $net
    }
  }
}

# A hardened tile carries each chain from its scan_in_data pin to the
# scan_out_data pin of the same index; its own check traces the inside.
foreach {net terms} [array get placed::net_terms] {
  foreach term $terms {
    lassign $term inst pin
    if {[regexp {^scan_out_data\[(\d+)\]$} $pin -> index] && $inst ne "PIN"} {
      set tile_out($inst,$index) $net
    }
  }
}

# The next scan flop or tile after a net, or END at a scan-out pin
proc next_in_chain {net} {
  global driven_by tile_out
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach term $placed::net_terms($net) {
        lassign $term inst pin
        if {$inst eq "PIN" && [string match scan_out* $pin]} {
          return END
        }
        if {$pin eq "SI"} {
          return $inst
        }
        if {$inst eq "PIN"} {
          continue
        }
        if {[regexp {^scan_in_data\[(\d+)\]$} $pin -> index] && [info exists tile_out($inst,$index)]} {
          return [list TILE $inst $index]
        }
        set master [lindex $placed::component($inst) 0]
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master] && [info exists driven_by($inst)]} {
          lappend further $driven_by($inst)
        }
      }
    }
    set nets $further
  }
  return ""
}

foreach {name component} [array get placed::component] {
  if {[string match SDFH* [lindex $component 0]]} {
    set on_chain($name) 0
  }
}

set chains [dict get $target chains]
set whole 0
set flops_on_chains 0
for {set k 0} {$k < $chains} {incr k} {
  set start ""
  foreach {net terms} [array get placed::net_terms] {
    if {[lsearch -exact $terms [list PIN "scan_in_data\[$k\]"]] >= 0 ||
        [lsearch -exact $terms [list PIN "scan_in\[$k\]"]] >= 0} {
      set start $net
      break
    }
  }
  set length 0
  set next [expr {$start eq "" ? "" : [next_in_chain $start]}]
  while {$next ne "" && $next ne "END"} {
    if {[lindex $next 0] eq "TILE"} {
      lassign $next - tile index
      if {[info exists tile_used($tile,$index)]} {
        break
      }
      set tile_used($tile,$index) 1
      incr length
      set next [next_in_chain $tile_out($tile,$index)]
      continue
    }
    if {![info exists on_chain($next)] || $on_chain($next) != 0} {
      break
    }
    set on_chain($next) 1
    incr length
    incr flops_on_chains
    set next [expr {[info exists driven_by($next)] ? [next_in_chain $driven_by($next)] : ""}]
  }
  if {$next eq "END" && $length > 0} {
    incr whole
  }
}
verdict [expr {$whole == $chains && $flops_on_chains == [array size on_chain]}] \
  "$whole of $chains chains whole, $flops_on_chains of [array size on_chain] scan flops on them"

set plain 0
foreach {name component} [array get placed::component] {
  if {[regexp {^(DFF|DHL|DLL)} [lindex $component 0]]} {
    incr plain
  }
}
verdict [expr {$plain == 0}] "$plain flops without scan"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
