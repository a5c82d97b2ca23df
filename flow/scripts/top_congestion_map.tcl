# Congestion map picture

# Draw the die with the partitions as outlines and each overflowing gcell edge of the congestion report as a red
# mark, horizontal overflow as a wide mark and vertical as a tall one. The image is SVG, so that no image library is
# needed.
proc draw_congestion_map {markers regions svg_file} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set scale 3.0

  set svg [open $svg_file w]
  puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} \
    [expr {$width * $scale}] [expr {$height * $scale + 24}]]
  puts $svg [format {<rect x="0" y="0" width="%.1f" height="%.1f" fill="rgb(250,250,250)"/>} \
    [expr {$width * $scale}] [expr {$height * $scale}]]

  # Outline the partitions and fences
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set left [expr {$x0 * $scale}]
    set right [expr {$x1 * $scale}]
    set top [expr {($height - $y1) * $scale}]
    set bottom [expr {($height - $y0) * $scale}]
    foreach {x y w h} [list $left $top [expr {$right - $left}] 1 $left [expr {$bottom - 1}] [expr {$right - $left}] 1 \
        $left $top 1 [expr {$bottom - $top}] [expr {$right - 1}] $top 1 [expr {$bottom - $top}]] {
      puts $svg [format {<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="blue"/>} $x $y $w $h]
    }
    puts $svg [format {<text x="%.2f" y="%.2f" font-family="DejaVu Sans" font-size="12" fill="blue">%s</text>} \
      [expr {$left + 3}] [expr {$top + 14}] $name]
  }

  # Mark the overflow
  set total 0
  foreach marker $markers {
    lassign $marker direction over x0 y0 x1 y1
    set centre_x [expr {($x0 + $x1) / 2.0 * $scale}]
    set centre_y [expr {($height - ($y0 + $y1) / 2.0) * $scale}]
    lassign [expr {$direction eq "Horizontal" ? {6 2} : {2 6}}] mark_width mark_height
    puts $svg [format {<rect x="%.2f" y="%.2f" width="%d" height="%d" fill="red"/>} \
      [expr {$centre_x - $mark_width / 2.0}] [expr {$centre_y - $mark_height / 2.0}] $mark_width $mark_height]
    incr total $over
  }
  puts $svg [format {<text x="4" y="%.0f" font-family="DejaVu Sans" font-size="14">global-route overflow: %d on %d gcell edges</text>} \
    [expr {$height * $scale + 18}] $total [llength $markers]]
  puts $svg "</svg>"
  close $svg
  puts "Wrote the congestion map $svg_file"
}
