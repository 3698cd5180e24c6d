# Metal1 to Metal5 fill in tiles and threads, in place of the kit's. The kit keeps its small squares
# 1.5 to 2 um apart and 0.42 um plus a pitch margin from the wires, which left Metal2 to Metal4
# under the 25% local density of MxFil.h over the routed core. Here each square sits in the middle
# of its pitch, so that 0.42 um to the wires and between squares is exactly met, and the
# leftover is filled again from a new origin.
tiles(400.um, 400.um)
tile_borders(10.um)
threads($threads.to_i)
verbose(true)

trans = input(26, 0)
no_fill = input(160, 0)

# inside the seal ring, taken from the whole ring since a tile sees no hole in it
layout = source.layout
ring = RBA::Region::new(source.cell_obj.begin_shapes_rec(layout.find_layer(39, 0)))
inside = polygon_layer
inside.insert(ring.holes.bbox.to_dtype(layout.dbu))

# squares of 3.5 um at 5 um where there is room, as the kit draws them, then of 1 um at 1.42 um
[[8, "Met1"], [10, "Met2"], [30, "Met3"], [50, "Met4"], [67, "Met5"]].each do |layer, name|
  metal = input(layer, 0) | input(layer, 2)
  keepout = metal.sized(0.21) | input(layer, 22).sized(0.21) | trans.sized(0.79) | input(layer, 23) |
    input(layer, 24) | no_fill
  large = fill_pattern("#{name}_LARGE_FILL").shape(layer, 22, box(0.75, 0.75, 4.25, 4.25)).dim(5.0, 5.0)
  small = fill_pattern("#{name}_SMALL_FILL").shape(layer, 22, box(0.21, 0.21, 1.21, 1.21)).dim(1.42, 1.42)
  left = (inside - keepout).fill_with_left(large, hstep(5.0, 0), vstep(0, 5.0), auto_origin)
  4.times do
    left = left.fill_with_left(small, hstep(1.42, 0), vstep(0, 1.42), auto_origin)
  end
end
