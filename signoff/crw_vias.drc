# =============================================================================
# crw_vias.drc : via cuts held inside their metals across the whole die
# =============================================================================

# Run as an own deck of the sign-off DRC, or alone:
#   klayout -b -r signoff/crw_vias.drc -rd input=X.gds -rd top_cell=crw -rd report=X.lyrdb
source($input, $top_cell)
report("crw via enclosure", $report)
deep
threads(4)

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
metal = [nil, input(19, 0), input(20, 0), input(30, 0), input(40, 0), input(50, 0),
         input(60, 0), input(70, 0), input(80, 0), input(90, 0)]
via   = [nil, input(21, 0), input(25, 0), input(35, 0), input(45, 0), input(55, 0),
         input(65, 0), input(75, 0), input(85, 0)]

(1..9).each { |n| raise "no M#{n} shapes in #{$input}" if metal[n].is_empty? }
(1..8).each { |n| raise "no V#{n} cuts in #{$input}" if via[n].is_empty? }

# Least enclosure of each cut by its lower metal on two opposite sides, in
# nm, from the kit's design rule manual. V1 by M1 has a rule with exceptions
# for the cells' M1 pins, and is not judged here.
lower_enclosure = [nil, nil, 5, 5, 11, 11, 11, 11, 20]

# -----------------------------------------------------------------------------
# Vn inside Mn and Mn+1
# -----------------------------------------------------------------------------
# A boolean, so that a cut outside its metal by any amount, at a long or a
# short edge, is a marker
(1..8).each do |n|
  ((via[n] - metal[n]) + (via[n] - metal[n + 1])).output("V#{n}.AUX.1", "V#{n} must be inside M#{n} and M#{n + 1}")
end

# -----------------------------------------------------------------------------
# Enclosure by the lower metal on two opposite sides
# -----------------------------------------------------------------------------
# Each cut is grown by the enclosure along x and, apart, along y. It passes
# when one of the two grown cuts lies inside the metal, which measures short
# edges and edges flush with the metal as well as long ones.
(2..8).each do |n|
  grow    = lower_enclosure[n].nm
  short_x = via[n].overlapping(via[n].sized(grow, 0).not_inside(metal[n]))
  short_y = via[n].overlapping(via[n].sized(0, grow).not_inside(metal[n]))
  (short_x & short_y).output("V#{n}.M#{n}.EN", "Enclosure of V#{n} by M#{n} under #{lower_enclosure[n]} nm on both pairs of opposite sides")
end
