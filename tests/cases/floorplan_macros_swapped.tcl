# Texels 0 and 1 asked for on the east edge and 2 and 3 on the west, the
# opposite of the floorplan. The floorplan check must fail on every macro.
set macro_places {
  0 {east upper R0}
  1 {east lower R0}
  2 {west upper MY}
  3 {west lower MY}
}
