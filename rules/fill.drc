# Metal fill against drawn metal and the kit's fill width and spacing rules,
# which the main deck leaves out (MFil.a1, MFil.b, TM1Fil.a, TM1Fil.b) or
# does not see (a fill shape that overlaps a wire has no spacing to it)
source($input, $top_cell)
report("metal fill", $report)
deep

[["Metal1", 8, 1.0, 0.42], ["Metal2", 10, 1.0, 0.42], ["Metal3", 30, 1.0, 0.42],
 ["Metal4", 50, 1.0, 0.42], ["Metal5", 67, 1.0, 0.42], ["TopMetal1", 126, 5.0, 3.0]].each do |name, number, width, space|
  drawn = input(number, 0) + input(number, 2)
  fill = input(number, 22)

  fill.interacting(drawn).output("#{name}.fill_touch", "#{name} fill touches or overlaps drawn #{name}")
  fill.width(width.um, projection).output("#{name}.fill_width", "#{name} fill narrower than #{width} um")
  fill.space(space.um, euclidian).output("#{name}.fill_space", "#{name} fill closer than #{space} um to other fill")
end
