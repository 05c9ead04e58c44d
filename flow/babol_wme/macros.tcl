# ------------------------------------------------------------------------
# macros.tcl
# Partition and macros placed along the data flow
# ------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/bumps.tcl
source $::env(FLOW_SCRIPTS)/macro_util.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [expr { [$core xMin] / 1000.0 }]
set core_bottom [expr { [$core yMin] / 1000.0 }]
set core_right  [expr { [$core xMax] / 1000.0 }]
set core_top    [expr { [$core yMax] / 1000.0 }]
set middle      [expr { ($core_bottom + $core_top) / 2.0 }]

set partition [lindex [macros_of_master $block wme_edit 1] 0]
set keys      [macros_of_master $block fakeram7_64x256 2]
set maps      [macros_of_master $block fakeram_256x64 2]
set heads     [macros_of_master $block fakeregfile_64x64 2]

# ------------------------------------------------------------- partition
# Over two VDD sites of the easternmost VDD column that fits, pads whole
# inside. The partition outline puts its two sites at a fixed height above
# its own bottom edge.
set pad    $::env(BUMP_PAD)
set margin [expr { $::env(PAD_MARGIN) + $::env(CORE_INSET) }]
set partition_width  [macro_width $partition]
set partition_height [macro_height $partition]
set site_above_bottom [expr { $margin + $pad / 2.0 }]

set column_x ""
foreach site [bump_sites $core_left $core_bottom $core_right $core_top] {
  lassign $site column row x y
  if { [bump_net $column] eq "VDD" && ($column_x eq "" || $x > $column_x) } {
    set column_x $x
  }
}
set partition_y ""
foreach site [bump_sites $core_left $core_bottom $core_right $core_top] {
  lassign $site column row x y
  set bottom [expr { $y - $site_above_bottom }]
  if { $x == $column_x && $bottom >= $core_bottom
       && $bottom + $partition_height <= $core_top
       && ($partition_y eq "" || $bottom > $partition_y) } {
    set partition_y $bottom
  }
}
if { $column_x eq "" || $partition_y eq "" } {
  error "no VDD bump column with two sites inside the core"
}
set partition_x [expr { min($core_right - $partition_width, $column_x - $pad / 2.0 - $margin) }]
if { $partition_x + $partition_width < $column_x + $pad / 2.0 + $margin } {
  error "partition cannot cover the bump column at x = $column_x"
}
place_macro_at $partition $partition_x $partition_y R0

# ------------------------------------------------------------------ maps
# Against the west edge, above and below the stream input window, pins
# facing east
set map_height [macro_height [lindex $maps 0]]
set window [expr { $::env(INPUT_WINDOW) / 2.0 }]
place_macro_at [lindex $maps 0] $core_left [expr { $middle - $window - $map_height }] MY
place_macro_at [lindex $maps 1] $core_left [expr { $middle + $window }] MY
set map_right [macro_right [lindex $maps 1]]

# ------------------------------------------------------------------ keys
# North-west, flush with the north edge, the two 521-pin walls facing each
# other across KEY_WALL_CHANNEL um, so that the lane pool registers that
# both RAMs load gather between them. place_macro puts the pins on their
# tracks and rounds up, so the RAMs start on the track grid below the
# edge: at the edge itself they stood 0.018 um past the core.
set west_key [lindex $keys 0]
set east_key [lindex $keys 1]
set track 0.048
set key_y [expr { floor(($core_top - [macro_height $west_key]) / $track) * $track }]
place_macro_at $west_key [expr { $map_right + $::env(MACRO_CHANNEL) }] $key_y MY
place_macro_at $east_key [expr { [macro_right $west_key] + $::env(KEY_WALL_CHANNEL) }] $key_y R0
foreach key $keys {
  if { [[$key getBBox] yMax] > [$core yMax] } {
    error "[$key getName] ends past the core's north edge"
  }
}

# ----------------------------------------------------------------- heads
# Centre-east, side by side below the key RAMs, pins facing east toward
# the aligners and the datapath in front of the partition. The western
# head's wall faces the other's back across a channel.
set head_width  [macro_width [lindex $heads 0]]
set head_height [macro_height [lindex $heads 0]]
set key_bottom  [expr { [[$east_key getBBox] yMin] / 1000.0 }]
set head_y [expr { min($middle - $head_height / 2.0, $key_bottom - $::env(MACRO_GAP) - $head_height) }]
set head_x [expr { $partition_x - $::env(HEAD_CHANNEL) - $head_width }]
place_macro_at [lindex $heads 1] $head_x $head_y MY
set head_x [expr { $head_x - $::env(MACRO_CHANNEL) - $head_width }]
place_macro_at [lindex $heads 0] $head_x $head_y MY

