#!/bin/bash
# =============================================================================
# eco_wiring_fixtures.sh
# The clock wiring report on small DEF fixtures: one good ECO, seven bad ones
# =============================================================================
# The good fixture adds a flop to a listed leaf net, which keeps its base
# routing and gains a stub. The bad ones are made here from it: the clock
# root loses its non-default rule, as the ECO route of release 1.0 did; a
# clock net that gains no flop is rewired; the clock root is rewired and
# keeps its rule; the listed leaf net is routed again, not given a stub, as
# in release 1.0; a DEF whose NETS count is wrong; a new M3 wire one track
# from the clock root, at the kit's spacing where the root's rule asks for
# twice that, as in release 1.1; and a DEF without the root's rule. Each
# must fail. The good fixture's new M3 wire lies at the rule's spacing.
set -uo pipefail
cd "$(dirname "$0")/.."
fixtures=tests/fixtures/eco_wiring
out=${1:-build/ci/eco_wiring}
mkdir -p "$out"

# The kit's technology LEF gives the layers' widths and the vias.
lef=${FLOW_HOME:-}/platforms/asap7/lef/asap7_tech_1x_201209.lef
if [ ! -f "$lef" ]; then
    echo "eco_wiring_fixtures: no technology LEF at '$lef' (FLOW_HOME)"
    exit 1
fi

run() {
    python3 scripts/eco_wiring.py --base $fixtures/base.def --eco "$1" --lef "$lef" --changes $fixtures/changes.txt \
        --report "$out/$(basename "$1" .def).txt" >"$out/$(basename "$1" .def).log" 2>&1
}

status=0
run $fixtures/eco_good.def
code=$?
if [ $code -ne 0 ]; then
    echo "eco_wiring_fixtures: the good fixture failed ($code)"
    status=1
fi

sed 's/ + NONDEFAULTRULE CTS_NDR_0//; s/M2 TAPER/M2/' $fixtures/eco_good.def >"$out/eco_bad_rule.def"
sed 's/ROUTED M2 ( 600 900 ) ( 900 \* )/ROUTED M2 ( 600 918 ) ( 900 * )/' $fixtures/eco_good.def >"$out/eco_bad_clock.def"
sed 's/NEW M3 ( 500 200 ) ( \* 900 )/NEW M3 ( 518 200 ) ( * 900 )/' $fixtures/eco_good.def >"$out/eco_bad_root.def"
sed 's/ROUTED M2 ( 1600 900 ) ( 1900 \* )/ROUTED M2 ( 1600 918 ) ( 1900 * )/' $fixtures/eco_good.def >"$out/eco_bad_leaf.def"
sed 's/^NETS 5 ;/NETS 6 ;/' $fixtures/eco_good.def >"$out/eco_bad_count.def"
sed 's/NEW M3 ( 446 300 ) ( \* 600 )/NEW M3 ( 464 300 ) ( * 600 )/' $fixtures/eco_good.def >"$out/eco_bad_spacing.def"
sed '/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/d' $fixtures/eco_good.def >"$out/eco_bad_norule.def"
for bad in rule:1:"clk_root: rule CTS_NDR_0 in the base, none in the ECO" \
           clock:1:"clknet_leaf_1: clock net changed" \
           root:1:"clk_root: clock net changed (wiring" \
           leaf:1:"listed leaf net lost 1 of its 1 base statements" \
           count:2:"NETS declares 6 nets, 5 read" \
           spacing:1:"eco_net_0: new wire within the rule spacing of the clock root clk_root on M3, 18.0 of 36" \
           norule:2:"rule CTS_NDR_0 is not in NONDEFAULTRULES"; do
    IFS=: read -r name expected message <<<"$bad"
    if cmp -s "$out/eco_bad_$name.def" $fixtures/eco_good.def; then
        echo "eco_wiring_fixtures: the $name fault changed nothing"
        status=1
        continue
    fi
    run "$out/eco_bad_$name.def"
    code=$?
    if [ $code -ne "$expected" ] || ! grep -qF "$message" "$out/eco_bad_$name.log" "$out/eco_bad_$name.txt" 2>/dev/null; then
        echo "eco_wiring_fixtures: the $name fault gave exit $code, not $expected with '$message'"
        status=1
    else
        echo "eco_wiring_fixtures: the $name fault fails as it must (exit $code)"
    fi
done
[ $status -eq 0 ] && echo "eco_wiring_fixtures: good fixture passes, 7 faults fail"
exit $status
