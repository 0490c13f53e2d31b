# outline, a 2:1 rectangle sized by its width
set die_width 325.0
set die_height [expr {$die_width / 2}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set core [[ord::get_db_block] getCoreArea]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# origins on a 192 nm grid keep every pin on the tracks of M4 to M7; x rounds up and y down, so that
# macros placed west to east and north to south never overlap
proc place_at {name x y orientation} {
  set x [expr {ceil($x / 0.192 - 1e-6) * 0.192}]
  set y [expr {floor($y / 0.192 + 1e-6) * 0.192}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  return [list $x $y]
}

set partition [macros_of pipit_fft]
set accumulators [macros_of fakeregfile_128x64]
set history [macros_of fakeram_256x64]
set table [macros_of fakeram7_64x256]
if {[llength $partition] != 1 || [llength $accumulators] != 6 || [llength $history] != 3 || [llength $table] != 1} {
  error "expected 1 + 6 + 3 + 1 macros, found [llength $partition] + [llength $accumulators] + [llength $history] + [llength $table]"
}

# partition between the bands, centred in height
set west_band 48.0
lassign [size_of $partition] fft_width fft_height
lassign [place_at $partition $west_band [expr {($die_height - $fft_height) / 2 + 0.1}] R0] fft_x fft_y
set east_band [expr {$fft_x + $fft_width}]

# The strips north and south of the partition are too thin for logic, and cells that the placer spreads
# into them string the west band's paths across the block, so they take no cells.
set block [ord::get_db_block]
set core_bottom [expr {[$core yMin] / 1000.0}]
foreach {bottom top} [list $core_bottom $fft_y [expr {$fft_y + $fft_height}] $core_top] {
  odb::dbBlockage_create $block [expr {round($fft_x * 1000)}] [expr {round($bottom * 1000)}] \
    [expr {round($east_band * 1000)}] [expr {round($top * 1000)}]
}

# accumulators in two columns of three along the partition, pins facing the channel between them
set channel 9.0
lassign [size_of [lindex $accumulators 0]] acc_width acc_height
set y $core_top
foreach {west east} $accumulators {
  lassign [place_at $west $east_band [expr {$y - $acc_height}] MY] x y
  place_at $east [expr {$x + $acc_width + $channel}] $y R0
}

# history column facing the classifier channel, exponent table back to back with it, pins toward the east pins
lassign [size_of [lindex $history 0]] history_width history_height
set history_x [expr {$east_band + 2 * $acc_width + 2 * $channel}]
set y $core_top
foreach name $history {
  lassign [place_at $name $history_x [expr {$y - $history_height}] R0] history_x y
}
lassign [size_of $table] table_width table_height
place_at $table [expr {$history_x + $history_width}] [expr {$core_top - $table_height}] MY

# pins
set south_end [expr {$west_band - 2}]
# Samples enter and leave in the middle of the west and east edges, beside the input registers and the
# east station. The ring enters at the north-west beside its register file and leaves at the south-east
# beside its exit station, and the exponent port sits at the east edge just below its table.
# The table stands at the north-east corner with its pins facing the east edge, 0.9 um from the core's edge.
# Exponent pins in front of those pins (y 123.80 to 130.14 um) left two shorts and spacings on M6 between the
# table's read data and the outermost VDD stacks there, on trial agc-r12's routes; below the table the port's
# wires leave the table's pin front free.
set table_bottom [expr {[[[[ord::get_db_block] findInst [lindex $table 0]] getBBox] yMin] / 1000.0}]
set_io_pin_constraint -region left:30-135 -pin_names {din_* sym_strobe}
set_io_pin_constraint -region left:137-163 -pin_names {ring_in_* ring_clk ring_rst_n}
set_io_pin_constraint -region bottom:2-$south_end -pin_names {gcmd_* clk rst_n}
set_io_pin_constraint -region right:20-102 -pin_names {dout_*}
set_io_pin_constraint -region right:[format %.2f [expr {$table_bottom - 12}]]-[format %.2f [expr {$table_bottom - 1}]] \
  -pin_names {exp_*}
set_io_pin_constraint -region right:2-18 -pin_names {ring_out_*}

# The chains are stitched after placement, so the pin placer saw nothing on the scan ports and put all of them
# at the middle of the north edge, over the partition, 130 to 280 um from the last flop of any chain of the
# top (scan_out[4] missed its output budget by 51.6 ps in agc-r3). Each chain of the top gets a span of
# the north edge over a band instead, chains 0 to 3 over the east band and 4 to 7 over the west band, and
# stitching pairs the stripes with the ports from east to west. The ring's chain sits at the north-west,
# and the partition's chains pass beside its scan pins, in at its west end and out at its east end.
set chain_spans {0 {300 322} 1 {276 298} 2 {260 274} 3 {246 258} 4 {31 37} 5 {24 30} 6 {17 23} 7 {10 16} 16 {2 8}}
dict for {chain span} $chain_spans {
  set_io_pin_constraint -region top:[join $span -] -pin_names [list scan_in\[$chain\] scan_out\[$chain\]]
}
set partition_chains {8 9 10 11 12 13 14 15}
set_io_pin_constraint -region top:39-$west_band -pin_names [lmap chain $partition_chains {string cat scan_in\[ $chain \]}]
set_io_pin_constraint -region top:$east_band-[expr {$east_band + 6}] \
  -pin_names [lmap chain $partition_chains {string cat scan_out\[ $chain \]}]
set_io_pin_constraint -region top:* -pin_names {scan_en test_mode}

# The M8 rows of the grid (pdn.tcl) run to both side edges, and their via stacks on the outermost M5 straps
# put M6 and M7 pads 2 um inside the die. A pin level with a row is left past those pads: exp_data[4] met a
# VSS pad on M6 at x 322.4 um in trial agc-r11. So side pins keep 0.5 um clear of every row pair.
set rows_bottom $fft_y
set rows_top [expr {$fft_y + $fft_height}]
set rows_middle [expr {($rows_bottom + $rows_top) / 2}]
set narrow 0.6
set wide 1.6
set gap 1.0
set row_pitch [format %.3f [expr {($rows_middle + $gap / 2 - $rows_bottom) / 4}]]
set row_pairs [list [list $rows_bottom [expr {$rows_bottom + 2 * $narrow + $gap}]] \
  [list [expr {$rows_top - 2 * $narrow - $gap}] $rows_top] \
  [list [expr {$rows_middle - $gap / 2 - $narrow}] [expr {$rows_middle + $gap / 2 + $narrow}]]]
foreach step {1 2 3 5 6 7} {
  set row [expr {$rows_bottom + $step * $row_pitch}]
  lappend row_pairs [list [expr {$row - $gap - $wide}] [expr {$row + $wide}]]
}
set exclusions {}
foreach pair $row_pairs {
  lassign $pair low high
  set span [format %.2f-%.2f [expr {$low - 0.5}] [expr {$high + 0.5}]]
  lappend exclusions -exclude left:$span -exclude right:$span
}

# A clock port's net takes twice the spacing (the tree's root rule), which a pin on the next track does not
# leave: ring_clk and ring_rst_n stood one M4 track apart and kept a spacing violation in trial agc-r11, as clk
# and rst_n did at the south edge in run agc-r6. So pins stand at least two tracks apart, as at the partition.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$exclusions
