#!/bin/sh
set -eu

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
out=${1:-build/kit}
withdrawn=RM_IHPSG13_2P_1024x32_c2_bm_bist

test -d "$kit/sg13g2_stdcell" || { echo "make_kit: no IHP SG13G2 kit under $kit" >&2; exit 1; }
mkdir -p "$out"

# MACRO LIST
# The release withdraws one SRAM, so it is left out of every list and a netlist that uses it cannot link.
ls "$kit/sg13g2_sram/lef" | sed -n 's/\.lef$//p' | grep -vx "$withdrawn" | sort >"$out/macros.txt.new"

# VIEWS BY CORNER
{
  echo "set kit_tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef"
  echo "set kit_cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
  echo "set kit_cell_gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
  echo "set kit_cell_lib(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  echo "set kit_cell_lib(typ) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  echo "set kit_cell_lib(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
  echo "set kit_macros {$(tr '\n' ' ' <"$out/macros.txt.new" | sed 's/ $//')}"
  while read -r macro; do
    echo "set kit_macro_lef($macro) $kit/sg13g2_sram/lef/$macro.lef"
    echo "set kit_macro_gds($macro) $kit/sg13g2_sram/gds/$macro.gds"
    echo "set kit_macro_lib($macro,slow) $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
    echo "set kit_macro_lib($macro,typ) $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
    echo "set kit_macro_lib($macro,fast) $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib"
  done <"$out/macros.txt.new"
} >"$out/kit.tcl.new"

# Every listed view must exist.
sed -n 's/^set [^ ]* \(\/[^ ]*\)$/\1/p' "$out/kit.tcl.new" | while read -r file; do
  test -f "$file" || { echo "make_kit: missing $file" >&2; exit 1; }
done

mv "$out/macros.txt.new" "$out/macros.txt"
mv "$out/kit.tcl.new" "$out/kit.tcl"
echo "make_kit: $(wc -l <"$out/macros.txt") macros, $withdrawn left out"
