# Wide TopMetal2 space: the kit's design rule TM2.bR, a recommended rule. A
# TopMetal2 line wider than 5.0 um keeps 5.0 um from any other TopMetal2
# edge, of its own polygon or another, where the two run side by side for
# more than 50.0 um.
#
# The script runs as an own deck of the sign-off configuration, and alone:
#   klayout -b -r signoff/rules/tm2_wide_space.drc -rd input=GDS -rd top_cell=CELL -rd report=LYRDB
# It prints "TM2.bR: N markers" and writes one marker for each gap, and it
# stops with an error where there is no layout to judge.

raise "tm2_wide_space: input, top_cell and report must be given" if [$input, $top_cell, $report].any? { |v| v.to_s.empty? }
raise "tm2_wide_space: no layout #{$input}" unless File.file?($input)

source($input, $top_cell)
report("Wide TopMetal2 space (TM2.bR)", $report)
flat

space = 5.0
wider_than = 5.0
run_over = 50.0

# TopMetal2 drawing, GDS layer 134 datatype 0 in the kit's layer table
topmetal2 = input(134, 0).merged
raise "tm2_wide_space: no TopMetal2 shapes in #{$top_cell}" if topmetal2.is_empty?

# Parts of TopMetal2 wider than 5.0 um survive shrinking by half that width
# and growing back; the edges they share with TopMetal2 are the wide lines'.
wide = topmetal2.sized(-(wider_than / 2).um).sized((wider_than / 2).um)
wide_edges = topmetal2.edges & wide.edges

# Each edge pair faces a TopMetal2 edge across less than the space, over a
# projected run of more than 50.0 um; the pair's gap is the marker, once
# even where both sides are wide.
pairs = wide_edges.separation(topmetal2.edges, space.um, projection,
                              projection_limits((run_over + 0.001).um, nil))
markers = pairs.polygons.merged
markers.output("TM2.bR", "TopMetal2 space below #{space} um beside a line wider than #{wider_than} um, " \
               "over a parallel run of more than #{run_over} um")
puts "TM2.bR: #{markers.count} markers"
