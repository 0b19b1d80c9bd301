# GDS comparison, every layer

threads(($threads || "4").to_i)
tiles(500.0)

# Read the layer lists of both files
layer_keys = []
[$a, $b].each do |path|
  listing = RBA::Layout.new
  options = RBA::LoadLayoutOptions.new
  options.cell_conflict_resolution = RBA::LoadLayoutOptions::AddToCell
  listing.read(path, options)
  listing.layer_indexes.each do |index|
    info = listing.get_info(index)
    layer_keys << [info.layer, info.datatype]
  end
end
layer_keys = layer_keys.uniq.sort

# XOR each layer and write the difference to the report
source($a, $top)
other = layout($b, $top)
report("GDS XOR", $report)
layer_keys.each do |layer, datatype|
  (input(layer, datatype) ^ other.input(layer, datatype)).output("#{layer}/#{datatype}", "XOR of layer #{layer}/#{datatype}")
end
