#!/bin/sh
set -e
deck_dir=$1
output=$2

# STRICT COPY
# The kit's deck judges a whole net by whether a diode hangs anywhere on it, so a net whose diode only a
# higher metal reaches passes. The copy counts a layer's area only while no diode is joined at or below
# that layer, and judges every net by the limits without a diode.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$output.tmp"

# CHECK EDITS
# A kit release that changes these lines would otherwise give the kit's own deck under the strict name.
fail() {
    echo "antenna_strict.sh: $1 in $output.tmp" >&2
    exit 1
}
grep -q "put('has_diode', 0)" "$output.tmp" || fail "diode flag not cleared"
grep -q '{ "d" => diode, var =>' "$output.tmp" || fail "diode not joined to each layer's nets"
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$output.tmp" || fail "layer area not gated by the diode"
grep -q "^  script_dir = '$deck_dir'$" "$output.tmp" || fail "rule values not pointed at the kit"
test -f "$deck_dir/sg13g2_tech_default.json" || fail "no sg13g2_tech_default.json beside the kit's deck"
mv "$output.tmp" "$output"
echo "antenna_strict.sh: wrote $output from $deck_dir/antenna.drc"
