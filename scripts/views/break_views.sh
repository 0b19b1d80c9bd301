#!/bin/bash
# Damaged copy of the hand-off views

set -eu -o pipefail
design=${DESIGN:-ezhou_hist}
source_dir=$1
copy_dir=$2
rm -rf "$copy_dir"
mkdir -p "$copy_dir"

# Link the views that stay whole
for view in "$source_dir"/*; do
  ln -s "$(realpath "$view")" "$copy_dir/$(basename "$view")"
done

# Remove the clk pin from the abstract
rm "$copy_dir/$design.lef"
awk '/^  PIN clk$/ {skip = 1} !skip {print} /^  END clk$/ {skip = 0}' \
  "$source_dir/$design.lef" > "$copy_dir/$design.lef"
echo "break_views: $design.lef without pin clk"

# Remove the spi_miso pin from the fast model
lib=${design}_fast_1p32V_m40C.lib
rm "$copy_dir/$lib"
awk '/pin\("spi_miso"\)/ {skip = 1; depth = 0}
     skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0 && /\}/) skip = 0; next}
     {print}' "$source_dir/$lib" > "$copy_dir/$lib"
echo "break_views: $lib without pin spi_miso"

# Delay the forwarded clock's rise from clk by 0.5 ns in the same model
awk '/pin\(/ {pin = /pin\("ro_clk"\)/}
     pin && /related_pin : "clk"/ {arc = 1}
     arc && /cell_rise\(/ {table = 1}
     table && /values\(/ {
       match($0, /"[^"]*"/)
       count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
       shifted = ""
       for (i = 1; i <= count; i++) shifted = shifted (i > 1 ? "," : "") sprintf("%.5f", values[i] + 0.5)
       $0 = substr($0, 1, RSTART) shifted substr($0, RSTART + RLENGTH - 1)
       pin = 0; arc = 0; table = 0; done = 1
     }
     {print}
     END {exit !done}' "$copy_dir/$lib" > "$copy_dir/$lib.new"
mv "$copy_dir/$lib.new" "$copy_dir/$lib"
echo "break_views: $lib with ro_clk rising 0.5 ns later after clk"

# Remove the parasitics of the first net from the slow file
spef=${design}_slow_1p08V_125C.spef
rm "$copy_dir/$spef"
awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
  "$source_dir/$spef" > "$copy_dir/$spef"
echo "break_views: $spef without its first net"

# Give the typical model the slow corner's conditions, as a session with both corners loaded did
typical=${design}_typ_1p20V_25C.lib
rm "$copy_dir/$typical"
sed -e 's/nom_temperature *: .*/nom_temperature : 125.0;/' -e 's/nom_voltage *: .*/nom_voltage : 1.08;/' \
  "$source_dir/$typical" > "$copy_dir/$typical"
echo "break_views: $typical at 1.08 V 125 C"

# Tighten the core clock of the func constraints by 10%
sdc=${design}_func.sdc
rm "$copy_dir/$sdc"
sed 's/create_clock -name clk -period 11.1110/create_clock -name clk -period 10.0000/' \
  "$source_dir/$sdc" > "$copy_dir/$sdc"
echo "break_views: $sdc with clk at 10 ns"

# Leave out the shift constraints
rm "$copy_dir/${design}_shift.sdc"
echo "break_views: ${design}_shift.sdc removed"

# Check that each damage took
for view in $design.lef $lib $spef $typical $sdc; do
  if cmp -s "$source_dir/$view" "$copy_dir/$view"; then
    echo "break_views: $view was not changed"
    exit 1
  fi
done
