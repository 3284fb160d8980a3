# Rows cut around the macros and out of the keep-out

# NW.b1 wants 1.8 um between a macro's NWell, which reaches 0.225 um past its
# outline, and a cell's, which overhangs the row by 0.24 um at the ends and
# 0.39 um at the top. With 2 um, run 12a broke it in three places.
cut_rows -halo_width_x 2.5 -halo_width_y 2.5

# cut_rows leaves placement blockages alone, so rows under the keep-out are
# shortened here, keeping the Metal1 rails out of it
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set keepout [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax] ||
        [$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]} {
      continue
    }
    set site [$row getSite]
    set sites [expr {([$keepout xMin] - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}
