#!/bin/sh
# Times the routed release 1.1 database at the 1.125 GHz grade, as a report:
# the functional constraints with func_period = 888, flat, with sign-off's
# own extraction, by `signoff run --only timing` under the 1.125 GHz limits.
# Release 1.1 (commit b5c6228) builds its database with `make filter_bypass`;
# give its build folder and its patched source folder as arguments.
#   scripts/time_release11.sh BUILD_1_1 OUT
set -eu
build=${1:?release 1.1 build folder (with 6_final.odb, 6_final.gds, 1_synth.v)}
out=${2:?output folder}
for file in 6_final.odb 6_final.gds 1_synth.v; do
  test -f "$build/$file" || { echo "FAIL missing $build/$file"; exit 1; }
done
mkdir -p "$out"
# the configuration is named after the limits that it includes
sed -e 's/"period_ns": 0.941, "target_ns": 0.941/"period_ns": 0.888, "target_ns": 0.888/' design.json > "$out/design.json"
grep -q '"period_ns": 0.888' "$out/design.json" || { echo "FAIL design.json clock not rewritten"; exit 1; }
sed -e '/^include = /c include = "signoff/jewelry_cfm_1125.limits.toml"' \
    -e "/^design = /c design = \"$out/design.json\"" \
    -e "/^build = /c build = \"$build\"" \
    -e 's/^sdc = \["constraints\/jewelry_cfm_func.sdc"\]$/&\nvars = { func_period = "888" }/' \
    signoff/jewelry_cfm.toml > "$out/jewelry_cfm_1125.toml"
grep -q 'func_period = "888"' "$out/jewelry_cfm_1125.toml" || { echo "FAIL mode vars not written"; exit 1; }
signoff run "$out/jewelry_cfm_1125.toml" --only timing -v --out "$out/signoff"
