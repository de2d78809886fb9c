#!/bin/sh
# Bad copy of the hand-off views for views-check-fails
set -e
good=$1
bad=$2
rm -rf "$bad"
mkdir -p "$bad"
cp "$good"/coboconk_rrg* "$bad"/

# The functional SDC at slow reads the sign-off tool's port budgets again, and the scan SDC at fast names
# a Liberty file
echo "source /opt/signoff/sdc.tcl" >> "$bad"/coboconk_rrg_func.slow.sdc
sed -i '0,/^set_driving_cell /s|^set_driving_cell |set_driving_cell -library /opt/pdk/sg13g2_stdcell_fast.lib |' \
  "$bad"/coboconk_rrg_scan.fast.sdc
grep -q '^set_driving_cell -library /opt/' "$bad"/coboconk_rrg_scan.fast.sdc

# One trigger input of the functional SDC at typical 0.1 ns later than its budget
awk '!done && /^set_input_delay .* -max .*obj_data/ { $2 = sprintf("%.6f", $2 + 0.1); done = 1 } { print }' \
  "$good"/coboconk_rrg_func.typ.sdc > "$bad"/coboconk_rrg_func.typ.sdc
if cmp -s "$good"/coboconk_rrg_func.typ.sdc "$bad"/coboconk_rrg_func.typ.sdc; then
  echo "views_faults.sh: no trigger input delay found in coboconk_rrg_func.typ.sdc"
  exit 1
fi

# The last row of the spare-cell map dropped, and the typical-corner Liberty model removed
sed -i '$d' "$bad"/coboconk_rrg.spares.tsv
rm "$bad"/coboconk_rrg.typ.lib
