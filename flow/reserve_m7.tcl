# M7 BUNDLES
# Each bundle is a routing obstruction over its 64 tracks, edge to edge at half a pitch from the outer
# track centres, over the die's full height. The track next to a bundle is lost too, since a wire
# there would sit closer than the M7 spacing.
set m7 [[ord::get_db_tech] findLayer M7]
set bundle_width [expr {$bundle_tracks * $m7_pitch}]
for {set bundle 0} {$bundle < $bundle_count} {incr bundle} {
  set first_track [expr {$bundle * $bundle_period_tracks + ($bundle_period_tracks - $bundle_tracks) / 2}]
  set x0 [expr {$m7_offset + $first_track * $m7_pitch - $m7_pitch / 2}]
  odb::dbObstruction_create $block $m7 [to_dbu $x0] 0 [to_dbu [expr {$x0 + $bundle_width}]] [to_dbu $die_height]
}
