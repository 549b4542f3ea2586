# Partial antenna ratios of a sky130A layout against the technology LEF

# Arguments
raise "gds_antenna: -rd input=GDS is required" unless $input
raise "gds_antenna: -rd topcell=TOP is required" unless $topcell
raise "gds_antenna: -rd report=LYRDB is required" unless $report
raise "gds_antenna: this KLayout has no evaluate_nets, 0.30 or later is needed" unless respond_to?(:evaluate_nets)
tlef_path = $tlef || File.join(ENV["FLOW_HOME"].to_s, "platforms", "sky130hd", "lef", "sky130_fd_sc_hd.tlef")
raise "gds_antenna: technology LEF #{tlef_path} is missing" unless File.file?(tlef_path)
thread_count = ($threads || 4).to_i
profile_count = $profile.to_i

# Metal stages in process order: each routing layer, its GDS layer, and the cut above it
# A cut adds no join until the metal above it is there, so it is checked on the nets of the metal below it.
STAGES = [
  [ "li1", 67, 20, "mcon", 67, 44 ],
  [ "met1", 68, 20, "via", 68, 44 ],
  [ "met2", 69, 20, "via2", 69, 44 ],
  [ "met3", 70, 20, "via3", 70, 44 ],
  [ "met4", 71, 20, "via4", 71, 44 ],
  [ "met5", 72, 20, nil, nil, nil ]
]
selected = $stages ? $stages.split(",") : STAGES.map(&:first)
unknown = selected - STAGES.map(&:first)
raise "gds_antenna: unknown stages #{unknown.join(", ")}" unless unknown.empty?

# Technology LEF rules
# Stop on any antenna statement that the check does not model, so that a changed LEF cannot pass unchecked.
def read_lef_rules(path, names)
  rules = {}
  block = nil
  layer = nil
  text = File.read(path).gsub(/#.*$/, "").gsub(/"[^"]*"/, '""')
  text.split(";").each do |statement|
    words = statement.split
    until words.empty?
      if words[0] == "END"
        if block && words[1] == block
          block = nil
          layer = nil
        end
        words = words[2..-1] || []
      elsif !block && words[0] == "LAYER" && words.size >= 2
        block = words[1]
        layer = names.include?(block) ? (rules[block] = { name: block }) : nil
        words = words[2..-1]
      elsif !block && %w[VIA VIARULE SITE MACRO NONDEFAULTRULE SPACING].include?(words[0])
        block = words[0] == "SPACING" ? "SPACING" : words[1]
        words = []
      elsif !block && %w[UNITS PROPERTYDEFINITIONS].include?(words[0])
        block = words[0]
        words = words[1..-1]
      else
        read_lef_statement(layer, words) if layer
        words = []
      end
    end
  end
  rules
end

def read_lef_statement(layer, words)
  case words[0]
  when "TYPE"
    layer[:type] = words[1]
  when "THICKNESS"
    layer[:thickness] = Float(words[1])
  when "ANTENNAMODEL"
    raise "gds_antenna: #{layer[:name]} has antenna model #{words[1]}, only OXIDE1 is modelled" unless words[1] == "OXIDE1"
  when "ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO"
    raise "gds_antenna: #{layer[:name]} has #{words[0]} twice" if layer[:keyword]
    layer[:keyword] = words[0]
    if words[1] == "PWL"
      numbers = words[2..-1].join(" ").gsub(/[()]/, " ").split.map { |word| Float(word) }
      raise "gds_antenna: odd PWL on #{layer[:name]}" if numbers.empty? || numbers.size.odd?
      layer[:pwl] = numbers.each_slice(2).to_a
    else
      layer[:pwl] = [ [ 0.0, Float(words[1]) ] ]
    end
  else
    raise "gds_antenna: #{layer[:name]} has #{words[0]}, which the check does not model" if words[0].start_with?("ANTENNA")
  end
end

names = STAGES.flat_map { |metal, _, _, cut, _, _| [ metal, cut ] }.compact
rules = read_lef_rules(tlef_path, names)
STAGES.each do |metal, _, _, cut, _, _|
  [ [ metal, "ANTENNADIFFSIDEAREARATIO" ], [ cut, "ANTENNADIFFAREARATIO" ] ].each do |name, keyword|
    next unless name
    rule = rules[name]
    raise "gds_antenna: #{tlef_path} has no layer #{name}" unless rule
    raise "gds_antenna: #{name} has no #{keyword}" unless rule[:keyword] == keyword
    raise "gds_antenna: #{name} has no THICKNESS" if name == metal && !rule[:thickness]
    rule[:pwl].each_cons(2) do |(d1, _), (d2, _)|
      raise "gds_antenna: PWL indices of #{name} do not rise" unless d2 > d1
    end
  end
end

# PWL limit as a KLayout expression of the diffusion area DIFF
# antenna_check's limit is its ratio plus a factor times each diode layer's area on the net, and a factor of 0 skips
# every net with that layer. No such line keeps the PWL's flat start and then rises, so it would hold every net with
# diffusion to the first ratio; evaluate_nets measures the same areas and lets the limit follow the PWL exactly.
# Past the last point the limit follows the line through the last two points. Each of the kit's PWLs rises on one
# line from its third point to its last, at 22.5 um2 of diffusion (met1 to met5: 2600 + 400 per um2), and only a
# supply net joins more: tens of thousands of um2, with the gates that cells and macros tie to it. Held at the last
# ratio, the supply nets would fail at those gates.
def pwl_expression(pwl)
  first_d, first_r = pwl[0]
  last_d, last_r = pwl[-1]
  text = last_r.to_s
  if pwl.size > 1
    before_d, before_r = pwl[-2]
    text = "#{last_r} + (DIFF - #{last_d}) * #{(last_r - before_r) / (last_d - before_d)}"
  end
  pwl.each_cons(2).reverse_each do |(d1, r1), (d2, r2)|
    slope = (r2 - r1) / (d2 - d1)
    text = "DIFF <= #{d2} ? #{r1} + (DIFF - #{d1}) * #{slope} : (#{text})"
  end
  "DIFF <= #{first_d} ? #{first_r} : (#{text})"
end

# Layout and options
deep
threads(thread_count)
if profile_count > 0
  verbose(true)
  profile(profile_count)
end
source($input, $topcell)

# Front end
# Source and drain diffusion excludes the gate, so a transistor's channel never joins its source to its drain.
# Tap (65/44) stays out of the stack, so a net's taps give it no diode.
diff = polygons(65, 20)
poly = polygons(66, 20)
licon = polygons(66, 44)
gate = poly & diff
sd = diff - poly

# Conductors
# Block pins come out of the DEF on datatype 16 alone where they reach past their wire, so that part of each pin
# joins the drawing. Elsewhere pins lie inside the drawing, and adding them whole would only slow the extraction.
connect(gate, poly)
connect(poly, licon)
connect(sd, licon)
metals = {}
cuts = {}
STAGES.each do |metal, layer, datatype, cut, cut_layer, cut_datatype|
  drawing = polygons(layer, datatype)
  metals[metal] = drawing + (polygons(layer, 16) - drawing)
  cuts[cut] = polygons(cut_layer, cut_datatype) if cut
end

# Report
rdb = RBA::ReportDatabase.new("")
rdb.description = "GDS antenna check of #{$topcell}, limits of #{File.basename(tlef_path)}"
rdb.generator = "gds_antenna.drc"
rdb.top_cell_name = $topcell
rdb_cell = rdb.create_cell($topcell)
checked = rdb.create_category("checked")
checked.description = "Layers checked, with their LEF rules"
categories = {}
STAGES.each do |metal, _, _, cut, _, _|
  next unless selected.include?(metal)
  [ metal, cut ].compact.each do |name|
    rule = rules[name]
    categories[name] = rdb.create_category(name)
    if name == metal
      categories[name].description = "#{name} side area (perimeter x #{rule[:thickness]} um) over gate area"
    else
      categories[name].description = "#{name} area over gate area"
    end
  end
end

def add_float(rdb, item, tag, value)
  entry = RBA::RdbItemValue.new(value)
  entry.tag_id = rdb.tag_id(tag)
  item.add_value(entry)
end

# Checks in process order
# Each evaluation after a new connection extracts the whole stack again, so one evaluation covers a metal and its
# cut. A net is measured only if it has a gate, and its diffusion only if a ratio is above the lowest limit of the
# PWL.
previous = licon
STAGES.each do |metal, _, _, cut, _, _|
  connect(previous, metals[metal])
  previous = metals[metal]
  if cut
    connect(metals[metal], cuts[cut])
    previous = cuts[cut]
  end
  next unless selected.include?(metal)

  symbols = { "METAL" => metals[metal], "SD" => sd }
  ratios = [
    "var METAL_AREA = perimeter(METAL) * #{rules[metal][:thickness]}",
    "var METAL_RATIO = METAL_AREA / GATE"
  ]
  limits = [
    "var METAL_LIMIT = #{pwl_expression(rules[metal][:pwl])}",
    "put('metal_area', METAL_AREA)",
    "put('metal_ratio', METAL_RATIO)",
    "put('metal_limit', METAL_LIMIT)"
  ]
  above_floor = "METAL_RATIO > #{rules[metal][:pwl].map(&:last).min}"
  failing = "METAL_RATIO > METAL_LIMIT"
  if cut
    symbols["CUT"] = cuts[cut]
    ratios += [
      "var CUT_AREA = area(CUT)",
      "var CUT_RATIO = CUT_AREA / GATE"
    ]
    limits += [
      "var CUT_LIMIT = #{pwl_expression(rules[cut][:pwl])}",
      "put('cut_area', CUT_AREA)",
      "put('cut_ratio', CUT_RATIO)",
      "put('cut_limit', CUT_LIMIT)"
    ]
    above_floor += " || CUT_RATIO > #{rules[cut][:pwl].map(&:last).min}"
    failing += " || CUT_RATIO > CUT_LIMIT"
  end
  limits = [ "var DIFF = area(SD)", "put('gate_area', GATE)", "put('diff_area', DIFF)" ] + limits
  expression = "var GATE = area; GATE > 0 ? (#{ratios.join("; ")}; (#{above_floor}) ? " \
               "(#{limits.join("; ")}; skip(!(#{failing}))) : skip) : skip"
  gates = evaluate_nets(gate, symbols, expression).flatten

  counts = Hash.new(0)
  gates.data.each do |polygon|
    [ [ metal, "metal" ], [ cut, "cut" ] ].each do |name, prefix|
      next unless name
      ratio = polygon.property("#{prefix}_ratio")
      limit = polygon.property("#{prefix}_limit")
      next unless ratio > limit
      item = rdb.create_item(rdb_cell.rdb_id, categories[name].rdb_id)
      item.add_value(polygon.to_dtype(dbu))
      add_float(rdb, item, "ratio", ratio)
      add_float(rdb, item, "limit", limit)
      add_float(rdb, item, "gate_area", polygon.property("gate_area"))
      add_float(rdb, item, "diff_area", polygon.property("diff_area"))
      add_float(rdb, item, "antenna_area", polygon.property("#{prefix}_area"))
      counts[name] += 1
    end
  end

  [ metal, cut ].compact.each do |name|
    rule = rules[name]
    summary = rdb.create_item(rdb_cell.rdb_id, checked.rdb_id)
    summary.add_value("#{name} #{rule[:keyword]} #{rule[:pwl].map { |d, r| "(#{d} #{r})" }.join(" ")}")
    add_float(rdb, summary, "failing_gates", counts[name])
    log("gds_antenna: #{name}: #{counts[name]} failing gates")
  end
end

rdb.save($report)
