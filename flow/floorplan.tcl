# ==============================================================================
# floorplan.tcl
# Outline, rows, macros, taps and pins
# ==============================================================================

source flow/read_design.tcl

set site      asap7sc7p5t
set row_pitch 0.270
set site_step 0.054

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# snap up to a whole number of steps
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# ------------------------------------------------------------------------------
# Logic area with the scan flops that replace the plain ones
# ------------------------------------------------------------------------------

set db [ord::get_db]
set logic_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        incr flop_count
    }
    set logic_area [expr {$logic_area + $area}]
}
puts [format "floorplan: %d cells, %d flops, %.1f um2 with scan flops" \
          [llength [$block getInsts]] $flop_count $logic_area]

# ==============================================================================
# Tile: outline from the utilization, every port on the spine side
# ==============================================================================

if {$::env(FLOORPLAN_STYLE) eq "tile"} {

    set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
    set aspect      $::env(CORE_ASPECT)
    set margin      $::env(CORE_MARGIN)

    # Even row counts keep the rails alike at both edges, so a mirrored copy
    # lands on the top's rows.
    set core_area   [expr {$logic_area / $utilization}]
    set core_height [snap_up [expr {sqrt($core_area / $aspect)}] [expr {2 * $row_pitch}]]
    set core_width  [snap_up [expr {$core_area / $core_height}] [expr {2 * $site_step}]]
    set die_width   [expr {$core_width + 2 * $margin}]
    set die_height  [expr {$core_height + 2 * $margin}]

    initialize_floorplan -site $site \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
              $core_width $core_height $die_width $die_height]
}

# ==============================================================================
# Top: tile array around the spine, SRAM pairs in the south band
# ==============================================================================

if {$::env(FLOORPLAN_STYLE) eq "array"} {

    proc setting {name} { return $::env($name) }
    proc snap {value step} { expr {round($value / $step) * $step} }

    proc by_name {insts} {
        set named [lmap inst $insts { list [$inst getName] $inst }]
        lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }
    }
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {$master_name eq [setting TILE_MASTER]} { lappend tiles $inst }
        if {$master_name eq [setting SRAM_MASTER]} { lappend srams $inst }
    }
    set tiles [by_name $tiles]
    set srams [by_name $srams]

    set tile_master [$db findMaster [setting TILE_MASTER]]
    set tile_width  [um [$tile_master getWidth]]
    set tile_height [um [$tile_master getHeight]]
    set sram_master [$db findMaster [setting SRAM_MASTER]]
    set sram_width  [um [$sram_master getWidth]]

    set rows        [setting TILE_ROWS]
    set spine       [setting SPINE_WIDTH]
    set channel     [setting CHANNEL_WIDTH]
    set array_width  [expr {2 * $tile_width + $spine}]
    set array_height [expr {$rows * $tile_height + ($rows - 1) * $channel}]
    set die_width  [expr {[setting WEST_MARGIN] + $array_width + [setting EAST_MARGIN]}]
    set die_height [expr {[setting SOUTH_BAND] + [setting BAND_GAP] + $array_height
                          + [setting BAND_GAP] + [setting NORTH_BAND]}]
    set margin [setting CORE_MARGIN]

    initialize_floorplan -site $site \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
    puts [format "floorplan: die %.3f x %.3f um, array %.3f x %.3f um, %d tiles, %d SRAMs" \
              $die_width $die_height $array_width $array_height [llength $tiles] [llength $srams]]
    if {[llength $tiles] != 2 * $rows} {
        error "floorplan: [llength $tiles] tiles for [expr {2 * $rows}] places"
    }

    # Tile t goes to row t/2, so a group of four fills two neighbouring rows.
    # The tile's pins lie on its own tracks, so each tile stands on a whole
    # number of track pitches of its pin layer, or the router reaches none.
    set array_y [expr {[setting SOUTH_BAND] + [setting BAND_GAP]}]
    foreach mterm [$tile_master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            set pin_pitch [um [[$pin_box getTechLayer] getPitch]]
            break
        }
    }
    set position 0
    foreach tile $tiles {
        set row      [expr {$position / 2}]
        set column   [expr {$position % 2}]
        set x [expr {[setting WEST_MARGIN] + $column * ($tile_width + $spine)}]
        set y [snap [expr {$array_y + $row * ($tile_height + $channel)}] $pin_pitch]
        set orientation [expr {$column ? "MY" : "R0"}]
        place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orientation -exact
        incr position
    }

    # Pair p holds SRAMs 2p and 2p+1, the two buffers of one layer. The left one
    # is mirrored so both pin edges face the channel between them.
    set pair_width [expr {2 * $sram_width + [setting SRAM_CHANNEL]}]
    set axis [expr {[setting WEST_MARGIN] + $tile_width + $spine / 2.0}]
    set x [snap [expr {$axis - [setting SRAM_CENTER_GAP] / 2.0 - [setting SRAM_PAIR_GAP]
                        - 2 * $pair_width}] 0.108]
    foreach {left right} $srams pair {0 1 2 3} {
        place_macro -macro_name [$left getName]  -location [list $x [setting SRAM_Y]] \
            -orientation MY -exact
        place_macro -macro_name [$right getName] \
            -location [list [expr {$x + $sram_width + [setting SRAM_CHANNEL]}] [setting SRAM_Y]] \
            -orientation R0 -exact
        set gap [expr {$pair == 1 ? [setting SRAM_CENTER_GAP] : [setting SRAM_PAIR_GAP]}]
        set x [snap [expr {$x + $pair_width + $gap}] 0.108]
    }

    foreach macro [concat $tiles $srams] {
        $macro setPlacementStatus FIRM
    }
}

source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each entry of PIN_GROUPS is an edge region and the port patterns placed
# there in order. A port that no pattern names is an error.
set placed_ports {}
foreach {region patterns} $::env(PIN_GROUPS) {
    set names {}
    foreach pattern $patterns {
        foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
            if {[string match $pattern $bterm] && $bterm ni $placed_ports} {
                lappend names $bterm
                lappend placed_ports $bterm
            }
        }
    }
    if {![llength $names]} {
        error "floorplan: no port matches $patterns"
    }
    if {[regexp {^(\w+):([\d.]+)-([\d.]+)$} $region -> edge low high]} {
        set die [$block getDieArea]
        set length [um [expr {$edge in {left right} ? [$die dy] : [$die dx]}]]
        set region [format "%s:%.3f-%.3f" $edge [expr {$low * $length}] [expr {$high * $length}]]
    }
    set_io_pin_constraint -region $region -pin_names $names -group -order
}
set supply_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supply_ports [$bterm getName] }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ni $placed_ports && $name ni $supply_ports} {
        error "floorplan: port $name has no edge"
    }
}

# Wide buses get their pins spread apart, so that their wires and the
# registers fenced beside them are not packed into a short stretch of edge.
set pin_distance [expr {[info exists ::env(PIN_MIN_DISTANCE)] && $::env(PIN_MIN_DISTANCE) ne "" ? $::env(PIN_MIN_DISTANCE) : 2}]
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
    -corner_avoidance 2 -min_distance $pin_distance -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# Cells that serve a group of pins are fenced into the margin strip on their
# edge, over the pins' extent and FENCE_REACH beyond it. Other cells may
# share the fence.
if {[info exists ::env(MARGIN_FENCES)] && $::env(MARGIN_FENCES) ne ""} {
    set core  [$block getCoreArea]
    set die   [$block getDieArea]
    set reach [ord::microns_to_dbu $::env(FENCE_REACH)]
    set halo  [ord::microns_to_dbu $::env(MACRO_HALO)]
    foreach {pattern pins} $::env(MARGIN_FENCES) {
        set low  [$die yMax]
        set high [$die yMin]
        set side ""
        foreach bterm [$block getBTerms] {
            if {![string match $pins [$bterm getName]]} continue
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set low  [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
            set side [expr {[$box xMin] <= [$die xMin] ? "west" : "east"}]
        }
        if {$side eq ""} {
            error "floorplan: no pin matches $pins"
        }
        if {$side eq "west"} {
            set left  [$core xMin]
            set right [expr {[ord::microns_to_dbu $::env(WEST_MARGIN)] - $halo}]
        } else {
            set left  [expr {[$die xMax] - [ord::microns_to_dbu $::env(EAST_MARGIN)] + $halo}]
            set right [$core xMax]
        }
        set region [odb::dbRegion_create $block "fence_[llength [$block getRegions]]_$side"]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $left [expr {max([$core yMin], $low - $reach)}] \
            $right [expr {min([$core yMax], $high + $reach)}]
        set members 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr members
            }
        }

        # A one-input cell between a pin and a fenced cell joins the fence.
        # Left free, the archive registers' output inverters gathered in the
        # channel mouths beside the east fence, where the router could not
        # close 19 shorts.
        set joined 0
        foreach bterm [$block getBTerms] {
            if {![string match $pins [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {[$inst getRegion] ne "NULL"} continue
                set other_nets {}
                foreach pin [$inst getITerms] {
                    if {[[$pin getMTerm] getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} continue
                    if {[$pin getNet] ne [$bterm getNet]} {
                        lappend other_nets [$pin getNet]
                    }
                }
                if {[llength $other_nets] != 1} continue
                foreach pin [[lindex $other_nets 0] getITerms] {
                    set neighbour_region [[$pin getInst] getRegion]
                    if {$neighbour_region ne "NULL" && [$neighbour_region getName] eq [$region getName]} {
                        $region addInst $inst
                        incr joined
                        break
                    }
                }
            }
        }
        puts [format "floorplan: %d cells of %s and %d cells at their pins fenced on the %s edge, %.1f to %.1f um" \
                  $members $pattern $joined $side [um [expr {$low - $reach}]] [um [expr {$high + $reach}]]]
    }
}

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------

# Each channel between tile rows enters the margin strips through a mouth
# that the channel's supply straps narrow with their via stacks. Cells in the
# strip right at the mouth left no tracks for the archive wires turning into
# the fences, and the router could not close 8 violations there
# (top_route_03), so the first MOUTH_CLEAR um of each strip beside a channel
# is kept free of cells.
if {[info exists ::env(MOUTH_CLEAR)] && $::env(MOUTH_CLEAR) > 0} {
    set die   [$block getDieArea]
    set halo  [ord::microns_to_dbu $::env(MACRO_HALO)]
    set clear [ord::microns_to_dbu $::env(MOUTH_CLEAR)]
    set rows  {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
        set box [$inst getBBox]
        lappend rows [list [$box yMin] [$box yMax]]
    }
    set rows [lsort -unique -integer -index 0 $rows]

    set west_edge [expr {[ord::microns_to_dbu $::env(WEST_MARGIN)] - $halo}]
    set east_edge [expr {[$die xMax] - [ord::microns_to_dbu $::env(EAST_MARGIN)] + $halo}]
    set mouths 0
    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
        set bottom [lindex $lower 1]
        set top    [lindex $upper 0]
        # Soft, so that the fixed end caps of the strips' rows may stay
        foreach blockage [list \
                [odb::dbBlockage_create $block [expr {$west_edge - $clear}] $bottom $west_edge $top] \
                [odb::dbBlockage_create $block $east_edge $bottom [expr {$east_edge + $clear}] $top]] {
            $blockage setSoft
        }
        incr mouths
    }
    puts [format "floorplan: %d channel mouths kept clear for %.2f um on each side" $mouths $::env(MOUTH_CLEAR)]
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

write_db  $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
