# ----------------------------------------------------------------------------
# antenna_gds.drc: antenna ratios of a GDS by the technology LEF's rules
# ----------------------------------------------------------------------------

METAL_PWL = [[0, 400], [0.0125, 400], [0.0225, 2609], [22.5, 11600]]
LI1_PWL = [[0, 75], [0.0125, 75], [0.0225, 85.125], [22.5, 10200]]
MCON_PWL = [[0, 3], [0.0125, 3], [0.0225, 3.405], [22.5, 408]]
VIA_PWL = [[0, 6], [0.0125, 6], [0.0225, 6.81], [22.5, 816]]
WORST = 5

# The PWL is applied to each net's diffusion area d as OpenROAD reads it,
# the last segment running on past 22.5 um2: for the metals 400 with no
# diffusion and 2600 + 400 d from 0.0225 um2. A union of two antenna_check
# calls (400 skipping nets with diffusion, 2600 with a diode factor of 400)
# misses the ramp for 0 < d < 0.0225, so evaluate_nets applies the whole PWL.
def pwl_expression(points)
  segments = points.each_cons(2).map do |(x0, y0), (x1, y1)|
    [x1, "(#{y0} + (d - #{x0}) * (#{y1} - #{y0}) / (#{x1} - #{x0}))"]
  end
  text = segments.pop[1]
  segments.reverse_each { |x1, segment| text = "(d < #{x1} ? #{segment} : #{text})" }
  text
end

def nets_over(found, dbu)
  nets = {}
  shapes, to_source = found.data.begin_shapes_rec
  until shapes.at_end?
    values = shapes.shape.properties
    to_top = to_source * shapes.trans
    key = [shapes.cell.name, to_top.to_s, values["cluster"]]
    net = nets[key] ||= values.merge("cell" => shapes.cell.name, "gates" => [])
    net["gates"] << shapes.shape.polygon.transformed(to_top).bbox.to_dtype(dbu)
    shapes.next
  end
  nets.values.each { |net| net["gates"].sort_by! { |g| [g.center.x, g.center.y] } }
  nets.values.sort_by { |net| -net["ratio"] / net["limit"] }
end

def check_layer(name, layer, thickness, points)
  started = Time.now
  if layer.is_empty?
    puts "#{name}: empty"
    return [name, thickness, []]
  end
  # An expression that fails to evaluate only warns and returns no shapes,
  # which reads as a pass; tests/antenna_gds.py keeps failing cases on it.
  amount = thickness ? "perimeter(M) * #{thickness}" : "area(M)"
  expression = "var g = area; var d = area(D); var a = #{amount}; var r = a / g; " \
               "var l = #{pwl_expression(points)}; " \
               "put('ratio', r); put('limit', l); put('gate_area', g); put('diffusion_area', d); " \
               "put('metal', a); put('cluster', net.cluster_id); skip(r <= l)"
  found = evaluate_nets($gate, { "M" => layer, "D" => $diffusion }, expression)
  nets = nets_over(found, $dbu)

  puts "#{name}: #{nets.size} nets over the limit (%.1f s)" % (Time.now - started)
  nets.first(WORST).each do |net|
    gate = net["gates"].first
    puts "  ratio %.2f limit %.2f at (%.3f, %.3f) in %s, gate %.4f um2, diffusion %.4f um2, " \
         "%s %.4f um2" % [net["ratio"], net["limit"], gate.center.x, gate.center.y, net["cell"],
                          net["gate_area"], net["diffusion_area"], thickness ? "side area" : "cut area",
                          net["metal"]]
  end
  [name, thickness, nets]
end

begin
  # Inputs
  started = Time.now
  $input || raise("no input given (-rd input=FILE)")
  $topcell || raise("no top cell given (-rd topcell=NAME)")
  File.file?($input) || raise("no file #{$input}")
  thread_count = ($threads || 4).to_i
  thread_count > 0 || raise("threads must be a positive number, not #{$threads}")

  deep
  threads(thread_count)
  source($input, $topcell)
  $dbu = source.layout.dbu
  puts "antenna_gds: #{$input}, top cell #{$topcell}, deep, #{thread_count} threads"

  # Cells without a layout
  layout = source.layout
  missing = source.cell_obj.called_cells.map { |index| layout.cell(index) }
                  .select { |cell| cell.is_ghost_cell? || cell.is_empty? }.map(&:name)
  missing.empty? || raise("cells without a layout: #{missing.sort.first(20).join(' ')}")

  # Layers, drawing datatypes only
  diff = polygons(65, 20)
  poly = polygons(66, 20)
  licon = polygons(66, 44)
  li1 = polygons(67, 20)
  mcon = polygons(67, 44)
  met1 = polygons(68, 20)
  via = polygons(68, 44)
  met2 = polygons(69, 20)
  via2 = polygons(69, 44)
  met3 = polygons(70, 20)
  via3 = polygons(70, 44)
  met4 = polygons(71, 20)
  via4 = polygons(71, 44)
  met5 = polygons(72, 20)

  # Gates and diffusion
  $gate = poly & diff
  $diffusion = diff - poly

  # Layers no design lacks
  { "diff" => diff, "poly" => poly, "licon" => licon, "li1" => li1, "mcon" => mcon,
    "met1" => met1, "gate" => $gate }.each do |name, layer|
    layer.is_empty? && raise("#{name} is empty")
  end
  puts "gates: #{$gate.count} flat, #{$gate.data.hier_count} in cells"

  # The kit's LVS deck connects only the drawing datatypes and its pin and
  # label deck flags pin shapes off drawing, so pins stay out of the nets.
  # Pin metal left out that way is counted, and so are pin shapes that alone
  # join two drawing shapes, where a net is open here and on the masks.
  [["li1", 67, li1], ["met1", 68, met1], ["met2", 69, met2], ["met3", 70, met3],
   ["met4", 71, met4], ["met5", 72, met5]].each do |name, number, drawing|
    off = polygons(number, 16) - drawing
    off.is_empty? && next
    bridges = off.interacting(drawing, 2)
    puts "warning: #{name}: #{off.count} pin areas (#{number}/16) off drawing, left out; " \
         "#{bridges.count} of them join two drawing shapes"
  end

  results = []

  # Each step also hangs the next cut on its metal, so that the cut is
  # checked on the same extraction; a cut joins nothing until the metal
  # above it is connected in the next step.

  # Up to li1
  connect($gate, poly)
  connect(poly, licon)
  connect($diffusion, licon)
  connect(licon, li1)
  connect(li1, mcon)
  results << check_layer("li1", li1, 0.1, LI1_PWL)
  results << check_layer("mcon", mcon, nil, MCON_PWL)

  # Up to met1
  connect(mcon, met1)
  connect(met1, via)
  results << check_layer("met1", met1, 0.35, METAL_PWL)
  results << check_layer("via", via, nil, VIA_PWL)

  # Up to met2
  connect(via, met2)
  connect(met2, via2)
  results << check_layer("met2", met2, 0.35, METAL_PWL)
  results << check_layer("via2", via2, nil, VIA_PWL)

  # Up to met3
  connect(via2, met3)
  connect(met3, via3)
  results << check_layer("met3", met3, 0.8, METAL_PWL)
  results << check_layer("via3", via3, nil, VIA_PWL)

  # Up to met4
  connect(via3, met4)
  connect(met4, via4)
  results << check_layer("met4", met4, 0.8, METAL_PWL)
  results << check_layer("via4", via4, nil, VIA_PWL)

  # Up to met5
  connect(via4, met5)
  results << check_layer("met5", met5, 1.2, METAL_PWL)

  # Report and net count; a net that fails on several layers counts once,
  # told by its gates.
  report = RBA::ReportDatabase.new("antenna_gds")
  report.top_cell_name = $topcell
  report.original_file = $input
  report_cell = report.create_cell($topcell)
  net_of_gate = {}
  net_count = 0
  results.each do |name, thickness, nets|
    category = report.create_category(name)
    category.description = if thickness
                             "#{name} side area (perimeter x #{thickness} um) over gate area above the PWL"
                           else
                             "#{name} cut area over gate area above the PWL"
                           end
    nets.each do |net|
      item = report.create_item(report_cell.rdb_id, category.rdb_id)
      net["gates"].each { |g| item.add_value(g) }
      item.add_value("ratio %.2f limit %.2f gate %.4f um2 diffusion %.4f um2 in %s" %
                     [net["ratio"], net["limit"], net["gate_area"], net["diffusion_area"], net["cell"]])
      keys = net["gates"].map(&:to_s)
      owner = keys.map { |k| net_of_gate[k] }.compact.first || (net_count += 1)
      keys.each { |k| net_of_gate[k] ||= owner }
    end
  end
  $report && report.save($report)

  peak = File.read("/proc/self/status")[/VmHWM:\s+(\d+)/, 1].to_i / 1024
  puts "time %.1f s, peak memory %d MB" % [Time.now - started, peak]

rescue StandardError => error
  puts "ANTENNA_GDS ERROR #{error.message.lines.first.strip}"
  exit(2)
end

if net_count == 0
  puts "ANTENNA_GDS PASS"
else
  puts "ANTENNA_GDS FAIL #{net_count} nets"
  exit(1)
end
