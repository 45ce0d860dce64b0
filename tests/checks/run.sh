#!/usr/bin/env bash
# ==========================================================================
# run.sh   Check scripts against good and bad inputs
# ==========================================================================

set -u
cd "$(dirname "$0")/../.."

groups=("$@")
if [ ${#groups[@]} -eq 0 ]; then
    groups=(floorplan abutment join_drc antenna_gds pass_latency clock_tree reset_timing
            liberty_vs_routed flat_timing scan_shift reset_check idle_power
            power_breakdown pin_compare spare_map mask_diff mutant_proof listed_misses)
fi

work=build/checks/tests
cases=tests/cases/checks
scripts=scripts
mkdir -p "$work"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
layer_map=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
cells=$kit/sg13g2_stdcell
sram=$kit/sg13g2_sram
slow=$cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
typical=$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
fast=$cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
basis_slow=$sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
basis_fast=$sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
lefs=($cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef
      $sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
      $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
      $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef)

passed=0
failed=0

# --------------------------------------------------------------------------
# Test steps
# --------------------------------------------------------------------------

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        if [ -f "$work/$2.log" ]; then
            echo "FAIL $2 ($3, log $work/$2.log)"
        else
            echo "FAIL $2 ($3)"
        fi
    fi
}

# A step that builds a test input must succeed.
step() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        record pass "$name"
    else
        record fail "$name" "setup failed"
    fi
}

expect_pass() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        record pass "$name"
    else
        record fail "$name" "expected a pass"
    fi
}

# Every pattern must appear in the output of a command that fails.
expect_fail() {
    local name=$1
    local patterns=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        record fail "$name" "expected a failure"
        return
    fi
    local pattern
    IFS='|' read -ra wanted <<< "$patterns"
    for pattern in "${wanted[@]}"; do
        if ! grep -qE -- "$pattern" "$work/$name.log"; then
            record fail "$name" "no line matches '$pattern'"
            return
        fi
    done
    record pass "$name"
}

wants() {
    local group
    for group in "${groups[@]}"; do
        [ "$group" = "$1" ] && return 0
    done
    return 1
}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

if wants floorplan; then
    floorplan() { python3 $scripts/floorplan.py --lef "${lefs[@]}" "$@"; }
    for variant in good good_scan_routed utilization aspect halo bank_order \
                   bank_orient queue_place queue_orient basis_place pin_side \
                   bus_layer bus_band pin_topmetal supply_topmetal scan_open \
                   route_topmetal; do
        python3 $cases/floorplan_def.py $variant $work/floorplan_$variant.def
    done
    grep -v DIEAREA $work/floorplan_good.def > $work/floorplan_no_diearea.def

    expect_pass floorplan_good floorplan --def $work/floorplan_good.def
    expect_pass floorplan_scan_routed floorplan --def $work/floorplan_good_scan_routed.def \
        --scan --routed
    expect_fail floorplan_utilization "utilization 45.00% outside" \
        floorplan --def $work/floorplan_utilization.def
    expect_fail floorplan_halo_cell "u_bank1.u_mem has a cell 9.00 um away" \
        floorplan --def $work/floorplan_halo.def --legalized
    expect_pass floorplan_legalized floorplan --def $work/floorplan_good.def \
        --legalized
    expect_fail floorplan_aspect "has aspect 1.4602" floorplan --def $work/floorplan_aspect.def
    expect_fail floorplan_halo "u_bank1.u_mem has a row 10.08 um away|has a halo of 10.0 um" \
        floorplan --def $work/floorplan_halo.def
    expect_fail floorplan_bank_order "banks from west to east are \[0, 2, 1, 3\]" \
        floorplan --def $work/floorplan_bank_order.def
    expect_fail floorplan_bank_orient "bank 0 pins face south" \
        floorplan --def $work/floorplan_bank_orient.def
    expect_fail floorplan_queue_place "100.00 um from the south core edge" \
        floorplan --def $work/floorplan_queue_place.def
    expect_fail floorplan_queue_orient "queue pins face south" \
        floorplan --def $work/floorplan_queue_orient.def
    expect_fail floorplan_basis_place "30.00 um from the east core edge" \
        floorplan --def $work/floorplan_basis_place.def
    expect_fail floorplan_pin_side "credit_out\[2\]@east" \
        floorplan --def $work/floorplan_pin_side.def
    expect_fail floorplan_bus_layer "cell_in_data\[5\]@Metal2" \
        floorplan --def $work/floorplan_bus_layer.def
    expect_fail floorplan_bus_band "passes over u_bank0" \
        floorplan --def $work/floorplan_bus_band.def
    expect_fail floorplan_pin_topmetal "ahb_hsel@TopMetal2" \
        floorplan --def $work/floorplan_pin_topmetal.def
    expect_fail floorplan_supply_topmetal "supply shapes above TopMetal1: VDD@TopMetal2, VSS@TopMetal2" \
        floorplan --def $work/floorplan_supply_topmetal.def
    expect_fail floorplan_scan_open "scan_out\[7\] \(unconnected\)" \
        floorplan --def $work/floorplan_scan_open.def --scan
    expect_fail floorplan_route_topmetal "routed above TopMetal1" \
        floorplan --def $work/floorplan_route_topmetal.def --scan --routed
    expect_fail floorplan_unrouted "no routed signal net" \
        floorplan --def $work/floorplan_good.def --routed
    expect_fail floorplan_no_diearea "has no UNITS or DIEAREA" \
        floorplan --def $work/floorplan_no_diearea.def
    expect_fail floorplan_missing "DEF not found" floorplan --def $work/absent.def
    step floorplan_build_odb env DB_LEFS="${lefs[*]}" DB_DEF=$work/floorplan_bank_order.def \
        DB_OUTPUT=$work/floorplan_bank_order.odb \
        openroad -no_init -exit -threads 4 tests/checks/def_odb.tcl
    expect_fail floorplan_odb "banks from west to east are \[0, 2, 1, 3\]" \
        floorplan --odb $work/floorplan_bank_order.odb --work $work/floorplan_odb
fi

# --------------------------------------------------------------------------
# Abutment
# --------------------------------------------------------------------------

if wants abutment; then
    abutment() { python3 $scripts/abutment.py "$@"; }
    expect_pass abutment_good abutment --lef $cases/abut_good.lef \
        --liberty $cases/abut_good.lib $cases/abut_good.lib $cases/abut_good.lib
    expect_fail abutment_bad_lef "cell_out_valid .* against cell_in_valid|cell_out_data\[0\] \('Metal2'|res_out_data\[0\] .* 0.8\)|credit_in\[0\] does not touch the east edge|credit_out\[1\] has no east counterpart" \
        abutment --lef $cases/abut_bad.lef
    expect_fail abutment_bad_lib "cell_out_valid is \('output', 1\) in the LEF and \('input', 1\)|cell_out_data is \('output', 2\) in the LEF and \('output', 1\)|clk is in the LEF only" \
        abutment --lef $cases/abut_good.lef --liberty $cases/abut_bad.lib
    expect_fail abutment_wrong_cell "has no cell other_block" \
        abutment --lef $cases/abut_good.lef --liberty $cases/abut_good.lib \
        --cell other_block
    python3 $cases/floorplan_def.py good $work/abutment_good.def
    python3 $cases/floorplan_def.py pin_side $work/abutment_pin_side.def
    expect_pass abutment_def_good abutment --def $work/abutment_good.def
    expect_fail abutment_def_pin_side "credit_out\[2\] does not touch the west edge" \
        abutment --def $work/abutment_pin_side.def
    for variant in good bad shifted; do
        python3 $cases/abut_gds.py $variant $work/abutment_$variant.gds
    done
    expect_pass abutment_gds_good abutment --lef $cases/abut_good.lef \
        --liberty $cases/abut_good.lib --gds $work/abutment_good.gds --map $layer_map
    expect_fail abutment_gds_bad "cell_out_valid \('30/2', 30.48, 30.76, 0.4\) against cell_in_valid|cell_out_data\[0\] \('10/2'|pin shape on 30/2 at \(0.000, 40.000\) on the west or east edge has no label|credit_in\[1\] has no credit_out\[1\]|label res_out_data\[0\] \('30/25', 36.14, 0.05\)" \
        abutment --gds $work/abutment_bad.gds --map $layer_map
    expect_fail abutment_gds_shifted "cell_in_valid Metal3 \(0.000, 30.000, 0.400, 30.280\) has no GDS pin shape on 30/2|GDS pin shape Metal3 \(119.600, 30.480, 120.000, 30.760\) belongs to no LEF pin" \
        abutment --lef $cases/abut_good.lef --gds $work/abutment_shifted.gds --map $layer_map
    expect_fail abutment_gds_top "has no cell other_block" \
        abutment --gds $work/abutment_good.gds --top other_block --map $layer_map
fi

# --------------------------------------------------------------------------
# DRC of the joins
# --------------------------------------------------------------------------

if wants join_drc; then
    for variant in good close; do
        python3 $cases/join_row.py $variant $work/join_$variant.gds
    done
    join_drc() {
        local name=$1
        shift
        python3 $scripts/join_drc.py --gds $work/join_good.gds --block tiny_block \
            --reach 5 --guard 5 --work $work/$name "$@"
    }
    broken_deck() {
        local fault=$1
        BROKEN_DECK=$fault python3 $scripts/join_drc.py --gds $work/join_good.gds \
            --block tiny_block --reach 5 --guard 5 --deck $cases/broken_deck.py \
            --work $work/join_$fault
    }
    expect_pass join_good join_drc join_good
    expect_fail join_close "join 1: NW.b1 1 markers, at \(70.35, 13.00\) um, 0.35 um east of join 1|join 2: NW.b1 1 markers" \
        join_drc join_close --gds $work/join_close.gds
    expect_fail join_no_block "tiny_row holds 0 instances of tiny_row" \
        join_drc join_no_block --block tiny_row
    expect_fail join_no_deck "DRC deck not found" \
        join_drc join_no_deck --deck $work/absent_deck.py
    expect_fail join_silent_deck "ended with status 0 and without its verdict" \
        broken_deck silent
    expect_fail join_no_report "left 0 reports" broken_deck no_report
    expect_fail join_garbled_report "cannot read .*joins.lyrdb" broken_deck garbled
fi

# --------------------------------------------------------------------------
# Antennas on the merged GDS
# --------------------------------------------------------------------------

if wants antenna_gds; then
    for variant in short long stand diode late; do
        python3 $cases/antenna_cell.py $variant $work/antenna_$variant.gds
    done
    kit_deck=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
    mkdir -p $work/antenna_deck
    cp $kit_deck $(dirname $kit_deck)/sg13g2_tech_default.json $work/antenna_deck/
    sed -i 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' $work/antenna_deck/antenna.drc
    antenna() {
        local name=$1 variant=$2
        shift 2
        python3 $scripts/antenna_gds.py --gds $work/antenna_$variant.gds --top antenna_cell \
            --threads 2 --work $work/$name "$@"
    }
    expect_pass antenna_short antenna antenna_short short
    expect_pass antenna_stand antenna antenna_stand stand
    expect_pass antenna_diode antenna antenna_diode diode
    expect_fail antenna_long "top level +Metal1 +300.0 +300.0 +- +fails|1 gates over 220" \
        antenna antenna_long long
    expect_fail antenna_late "top level +Metal1 +300.0 +300.0 +- +fails|1 gates over 220" \
        antenna antenna_late late
    expect_fail antenna_strict_stand "1 gates over 205" \
        antenna antenna_strict_stand stand --stand 205
    expect_fail antenna_no_top "klayout exited" \
        antenna antenna_no_top short --top other_cell
    expect_fail antenna_no_deck "antenna deck not found" \
        antenna antenna_no_deck short --deck $work/absent_antenna.drc
    expect_fail antenna_other_deck "has 0 matches of .*not the deck that this check edits" \
        antenna antenna_other_deck short --deck $work/antenna_deck/antenna.drc
    expect_fail antenna_other_limit "the deck's Ant.b limit is 200, not the 180 given" \
        antenna antenna_other_limit short --limit 180
    expect_fail antenna_silent "the deck ended without its last rule" \
        antenna antenna_silent short --klayout true
    expect_fail antenna_garbled "cannot read .*antenna.lyrdb" \
        env BROKEN_KLAYOUT=garbled python3 $scripts/antenna_gds.py --gds $work/antenna_short.gds \
        --top antenna_cell --klayout $cases/broken_klayout.sh --work $work/antenna_garbled
    expect_fail antenna_shapeless "a Ant.b_Metal3 marker without a shape" \
        env BROKEN_KLAYOUT=shapeless python3 $scripts/antenna_gds.py --gds $work/antenna_short.gds \
        --top antenna_cell --klayout $cases/broken_klayout.sh --work $work/antenna_shapeless
fi

# --------------------------------------------------------------------------
# Pass-through latency
# --------------------------------------------------------------------------

if wants pass_latency; then
    latency() { python3 $scripts/pass_latency.py "$@"; }
    expect_pass latency_good latency $cases/bench_good.txt
    expect_fail latency_slow "takes 4 cycles, not 3" latency $cases/bench_slow.txt
    expect_fail latency_missing "has no FIGURE passthru_cycles line" \
        latency $cases/bench_missing.txt
    expect_fail latency_garbled "cannot read the figure" \
        latency $cases/bench_garbled.txt
    expect_fail latency_no_log "bench log not found" latency $work/absent.txt
fi

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

if wants clock_tree; then
    printf 'create_clock -name clk -period 8.333 [get_ports clk]\n' \
        > $work/clock.sdc
    for variant in good skew long; do
        step clock_build_$variant sh -c "
            python3 $cases/make_tiny.py clock $variant $work/clock_$variant.v &&
            python3 $cases/make_tiny.py spef --netlist $work/clock_$variant.v \
                --top clock_block --liberty $slow $basis_slow \
                --output $work/clock_$variant.spef"
    done
    step clock_build_def env DEF_LEFS="${lefs[*]}" DEF_LIBS="$slow $basis_slow" \
        DEF_NETLIST=$work/clock_good.v DEF_TOP=clock_block \
        DEF_OUTPUT=$work/clock_good.def \
        openroad -no_init -exit -threads 4 tests/checks/netlist_def.tcl
    # The small clock block has no SRAM wrapper, so its registers stand in
    # for the capture registers, at any lead.
    any_lead=(--capture-register 'r*' --capture-lead -10 10)
    clock_tree() {
        local variant=$1
        shift
        python3 $scripts/clock_tree.py --netlist $work/clock_$variant.v \
            --top clock_block --liberty $slow $basis_slow --sdc $work/clock.sdc \
            --spef $work/clock_$variant.spef --macro-sinks 1 --timer sta \
            --work $work/clock_$variant "${any_lead[@]}" "$@"
    }
    expect_pass clock_good clock_tree good
    expect_fail clock_skew "skew 1\.[0-9]+ ns \(.* to u_mem/A_CLK\) exceeds 0.6 ns" \
        clock_tree skew
    expect_fail clock_long "insertion delay 4\.[0-9]+ ns at .* exceeds 2.7 ns" \
        clock_tree long
    expect_fail clock_wrong_spef "1 partially annotated \(clk\)" \
        python3 $scripts/clock_tree.py --netlist $work/clock_good.v \
        --top clock_block --liberty $slow $basis_slow --sdc $work/clock.sdc \
        --spef $work/clock_long.spef --macro-sinks 1 --timer sta \
        --work $work/clock_wrong_spef
    expect_fail clock_macro_count "1 macro clock pins found, expected 2" \
        clock_tree good --macro-sinks 2
    expect_pass clock_def python3 $scripts/clock_tree.py --def $work/clock_good.def \
        --lef "${lefs[@]}" --liberty $slow $basis_slow --sdc $work/clock.sdc \
        --spef $work/clock_good.spef --macro-sinks 1 --work $work/clock_def \
        "${any_lead[@]}"
    expect_fail clock_no_spef "SPEF not found" python3 $scripts/clock_tree.py \
        --netlist $work/clock_good.v --top clock_block --liberty $slow \
        --sdc $work/clock.sdc --spef $work/absent.spef --timer sta \
        --work $work/clock_no_spef

    # SRAM clock against its capture registers: branched from the capture
    # gate's clock net behind two buffers, on a late branch of its own, and
    # straight on the gate's clock net.
    for variant in scheduled late early; do
        step capture_build_$variant sh -c "
            python3 $cases/capture_clock.py $variant $work/capture_$variant.v &&
            python3 $cases/make_tiny.py spef --netlist $work/capture_$variant.v \
                --top capture_block --liberty $slow $basis_slow \
                --output $work/capture_$variant.spef"
    done
    capture_clock() {
        local variant=$1
        shift
        python3 $scripts/clock_tree.py --netlist $work/capture_$variant.v \
            --top capture_block --liberty $slow $basis_slow --sdc $work/clock.sdc \
            --spef $work/capture_$variant.spef --macro-sinks 1 --timer sta \
            --work $work/capture_$variant "$@"
    }
    expect_pass capture_scheduled capture_clock scheduled
    expect_fail capture_late "u_bank0.u_mem/A_CLK arrives [0-9.]+ ns, 0\.[0-9]+ ns after its capture register u_bank0.rdata_q_[0-3]/CLK" \
        capture_clock late
    expect_fail capture_early "u_bank0.u_mem/A_CLK arrives [0-9.]+ ns, 0\.[2-9][0-9]* ns before its capture register" \
        capture_clock early
    expect_fail capture_missing "no capture register u_bank0.absent\* found for u_bank0.u_mem/A_CLK" \
        capture_clock scheduled --capture-register 'absent*'
    if [ -n "${CHECK_TIMER:-}" ]; then
        expect_pass capture_scheduled_project capture_clock scheduled --timer "$CHECK_TIMER"
        expect_fail capture_late_project "u_bank0.u_mem/A_CLK arrives [0-9.]+ ns, 0\.[0-9]+ ns after" \
            capture_clock late --timer "$CHECK_TIMER"
    fi

    # hclk form of check-block
    hclk_tree() {
        local name=$1
        local sdc=$2
        shift 2
        python3 $scripts/clock_tree.py --netlist $work/clock_good.v \
            --top clock_block --liberty $slow $basis_slow --sdc $sdc \
            --spef $work/clock_good.spef --clock hclk --macro-pin no_macro_clock \
            --macro-sinks 0 --max-insertion inf --max-skew inf \
            --work $work/$name "$@"
    }
    expect_pass clock_hclk hclk_tree clock_hclk $cases/clock_hclk.sdc --timer sta

    # OpenSTA takes a clock that the SDC lacks as no filter and measures
    # every register, so the missing clock is tried in the project's timer.
    if [ -n "${CHECK_TIMER:-}" ]; then
        expect_fail clock_hclk_missing "clock hclk is not defined" \
            hclk_tree clock_hclk_missing $work/clock.sdc --timer "$CHECK_TIMER"
    fi
fi

# --------------------------------------------------------------------------
# Reset timing
# --------------------------------------------------------------------------

# The project's timer, given by the Makefile as CHECK_TIMER, repeats the
# good and the short case when it is set.
check_timer=${CHECK_TIMER:-}

if wants reset_timing; then
    for variant in good noclear; do
        step reset_build_$variant sh -c "
            python3 $cases/make_tiny.py reset $variant $work/reset_$variant.v &&
            python3 $cases/make_tiny.py spef --netlist $work/reset_$variant.v \
                --top reset_block --liberty $slow $basis_slow \
                --output $work/reset_$variant.spef"
    done
    reset_timing() {
        local name=$1
        local variant=$2
        local sdc=$cases/$3
        shift 3
        python3 $scripts/reset_timing.py --netlist $work/reset_$variant.v \
            --top reset_block --liberty slow=$slow --liberty slow=$basis_slow \
            --liberty fast=$fast --liberty fast=$basis_fast \
            --sdc slow=$sdc --sdc fast=$sdc --spef slow=$work/reset_$variant.spef \
            --spef fast=$work/reset_$variant.spef --macros 1 --timer sta \
            --work $work/$name "$@"
    }
    expect_pass reset_timing_good reset_timing reset_timing_good good tiny_reset.sdc
    expect_fail reset_timing_short "slow setup slack -0\.[0-9]+ ns from reset_seen/Q through enable/RESET_B to u_mem/A_MEN" \
        reset_timing reset_timing_short good tiny_reset_short.sdc
    expect_fail reset_timing_hold "fast hold slack -2\.[0-9]+ ns from reset_seen/Q through addr[0-5]/RESET_B to u_mem/A_ADDR\[[0-5]\] \(8 SRAM pins below zero\)" \
        reset_timing reset_timing_hold good tiny_reset_hold.sdc
    expect_fail reset_timing_no_clear "slow: no setup path from|fast: no hold path from" \
        reset_timing reset_timing_no_clear noclear tiny_reset.sdc
    expect_fail reset_timing_start "no pin matches \*reset_sync\*/Q" \
        reset_timing reset_timing_start good tiny_reset.sdc --start '*reset_sync*/Q'
    expect_fail reset_timing_macros "1 instances of RM_\* have input pins matching \*/A_\*, expected 6" \
        reset_timing reset_timing_macros good tiny_reset.sdc --macros 6
    expect_fail reset_timing_no_spef "corner fast has no --spef" \
        python3 $scripts/reset_timing.py --netlist $work/reset_good.v \
        --top reset_block --liberty slow=$slow --liberty fast=$fast \
        --sdc slow=$cases/tiny_reset.sdc --sdc fast=$cases/tiny_reset.sdc \
        --spef slow=$work/reset_good.spef --timer sta --work $work/reset_timing_no_spef
    expect_fail reset_timing_no_timer "tool not found: absent_timer" \
        reset_timing reset_timing_no_timer good tiny_reset.sdc --timer absent_timer

    # Reports with a section cut or a line garbled on the way out of the timer
    reset_edited() {
        reset_timing "$1" good tiny_reset.sdc --timer "$cases/edit_timer.sh '$2' sta"
    }
    expect_fail reset_timing_no_hold_section "printed 0 PATHS min lines" \
        reset_edited reset_timing_no_hold_section '/^PATHS min/d'
    expect_fail reset_timing_path_left_out "announced 8 min paths and printed 7" \
        reset_edited reset_timing_path_left_out '0,/^PATH min /{/^PATH min /d}'
    expect_fail reset_timing_garbled_line "cannot read the line PATH max" \
        reset_edited reset_timing_garbled_line '0,/^PATH max /{s/^\(PATH max [^ ]*\) .*/\1/}'

    if [ -n "$check_timer" ]; then
        expect_pass reset_timing_project_timer reset_timing reset_timing_project_timer \
            good tiny_reset.sdc --timer "$check_timer"
        expect_fail reset_timing_project_timer_short "slow setup slack -0\.[0-9]+ ns" \
            reset_timing reset_timing_project_timer_short good tiny_reset_short.sdc \
            --timer "$check_timer"
    else
        echo "note: CHECK_TIMER is not set, so the project timer runs are left out"
    fi
fi

# --------------------------------------------------------------------------
# Row timing
# --------------------------------------------------------------------------

row_built=no

build_row() {
    [ $row_built = yes ] && return 0
    sed -e "s#{LIBERTY}#$slow#g" -e "s#{SOURCE}#$cases/tiny_link.sv#" \
        -e "s#{OUTPUT}#$work/tiny_link.v#" $cases/tiny_synth.ys \
        > $work/tiny_synth.ys &&
    TMPDIR=/tmp yosys -q -s $work/tiny_synth.ys &&
    python3 $cases/make_tiny.py row tiny_link $work/tiny_row.v &&
    python3 $cases/make_tiny.py spef --netlist $work/tiny_link.v \
        --top tiny_link --liberty $slow --output $work/tiny_link.spef &&
    python3 $cases/make_tiny.py spef --netlist $work/tiny_link.v \
        --top tiny_link --liberty $slow --cap-ff 40 --res-ohm 400 \
        --output $work/tiny_link_heavy.spef &&
    python3 $cases/make_tiny.py spef --netlist $work/tiny_link.v \
        $work/tiny_row.v --top tiny_row --liberty $slow \
        --output $work/tiny_row.spef &&
    python3 $cases/make_tiny.py spef --netlist $work/tiny_link.v \
        $work/tiny_row.v --top tiny_row --liberty $slow --cap-ff 2000 \
        --res-ohm 20000 --output $work/tiny_row_long.spef &&
    row_built=yes
}

block_model() {
    MODEL_LIBS=$1 MODEL_NETLIST=$work/tiny_link.v \
        MODEL_SDC=$cases/tiny_link.sdc MODEL_SPEF=$2 MODEL_NAME=$3 \
        MODEL_OUTPUT=$work/$3.lib \
        sta -no_init -exit -threads 4 tests/checks/block_model.tcl
}

# The flat runs need a timer that joins each instance's SPEF to the row's
# nets at the ports (link_design -hier), given as ROW_TIMER.
row_timer=${ROW_TIMER:-}
hier_lefs="--lef $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef"

row_args() {
    local row_spef=${1:-$work/tiny_row.spef}
    echo --top-netlist $work/tiny_row.v --top tiny_row \
        --block-netlist $work/tiny_link.v --block tiny_link
    local corner
    for corner in slow typ fast; do
        echo --block-spef $corner=$work/tiny_link.spef \
            --row-spef $corner=$row_spef
    done
    echo --kit-lib slow=$slow --kit-lib typ=$typical --kit-lib fast=$fast
}

if wants liberty_vs_routed || wants flat_timing; then
    rm -f "$work/row_timer.log"
    if [ -z "$row_timer" ]; then
        record fail row_timer "ROW_TIMER is not set"
    fi
    step row_build build_row
    step row_model_slow block_model $slow $work/tiny_link.spef tiny_link_slow
    step row_model_typ block_model $typical $work/tiny_link.spef tiny_link_typ
    step row_model_fast block_model $fast $work/tiny_link.spef tiny_link_fast
    step row_model_heavy block_model $slow $work/tiny_link_heavy.spef \
        tiny_link_heavy
fi

if wants liberty_vs_routed; then
    models="--block-lib slow=$work/tiny_link_slow.lib
            --block-lib typ=$work/tiny_link_typ.lib
            --block-lib fast=$work/tiny_link_fast.lib"
    compare_models() {
        python3 $scripts/liberty_vs_routed.py $(row_args) --timer "$row_timer" \
            --hier $hier_lefs "$@"
    }
    expect_pass models_good compare_models $models --sdc $cases/tiny_row.sdc \
        --work $work/models_good
    expect_fail models_partial "left 0 loaded drivers unannotated and [0-9]+ partially annotated" \
        python3 $scripts/liberty_vs_routed.py $(row_args) $models \
        --timer sta --sdc $cases/tiny_row.sdc --work $work/models_partial
    expect_fail models_unknown_instance "not instances of tiny_link: u_b9" \
        compare_models $models --instances u_b0 u_b9 --sdc $cases/tiny_row.sdc \
        --work $work/models_unknown_instance
    expect_fail models_heavy "slow: u_b1/cell_in_data\[0\] \(max\) slack .* ps|slow: worst port u_b1/cell_out_data\[0\] \(output max, rise\) -[0-9]+ ps" \
        compare_models --block-lib slow=$work/tiny_link_heavy.lib \
        --sdc $cases/tiny_row.sdc --work $work/models_heavy
    expect_fail models_mixed_corner "slow: .*tiny_link_fast.lib is characterized at 1.32 V" \
        compare_models --block-lib slow=$work/tiny_link_fast.lib \
        --sdc $cases/tiny_row.sdc --work $work/models_mixed_corner
    expect_pass models_mean compare_models $models \
        --sdc $cases/tiny_row_mean.sdc --work $work/models_mean
    expect_fail models_reference "sets -reference_pin" \
        compare_models $models --sdc $cases/tiny_row_reference.sdc \
        --work $work/models_reference
    expect_fail models_no_corner "corner other has no --kit-lib" \
        compare_models --block-lib other=$work/tiny_link_slow.lib \
        --sdc $cases/tiny_row.sdc --work $work/models_no_corner
fi

if wants flat_timing; then
    flat() {
        local row_spef=$1
        shift
        python3 $scripts/flat_timing.py $(row_args $row_spef) \
            --timer "$row_timer" --hier $hier_lefs "$@"
    }
    expect_pass flat_good flat $work/tiny_row.spef \
        --mode func=$cases/tiny_row.sdc --work $work/flat_good
    expect_pass flat_one_pair flat $work/tiny_row.spef --instances u_b1 \
        --mode func=$cases/tiny_row.sdc --work $work/flat_one_pair
    expect_fail flat_late "slow setup slack -0\.[0-9]+ ns from" \
        flat $work/tiny_row.spef --mode func=$cases/tiny_row_late.sdc \
        --work $work/flat_late
    expect_fail flat_long_wires "slow: u_b1/cell_in_valid setup -[0-9.]+ ns" \
        flat $work/tiny_row_long.spef --mode func=$cases/tiny_row.sdc \
        --work $work/flat_long_wires
    expect_fail flat_partial "left 0 loaded drivers unannotated and [0-9]+ partially annotated" \
        python3 $scripts/flat_timing.py $(row_args) --timer sta \
        --mode func=$cases/tiny_row.sdc --work $work/flat_partial
    expect_pass flat_mean flat $work/tiny_row.spef \
        --mode func=$cases/tiny_row_mean.sdc --work $work/flat_mean
    expect_fail flat_mean_late "count from its mean register arrival, 0\.[0-9]+ ns over 42 registers|slow setup slack -0\.[0-9]+ ns from rst_n" \
        flat $work/tiny_row.spef --mode func=$cases/tiny_row_mean_late.sdc \
        --work $work/flat_mean_late
    expect_fail flat_mean_bound "slow setup slack -2\.[0-9]+ ns from u_b[01]/[^ ]+ to cell_out_data" \
        flat $work/tiny_row.spef --mode func=$cases/tiny_row_mean_bound.sdc \
        --work $work/flat_mean_bound
    expect_fail flat_mean_number "takes a number from mean_clock_arrival" \
        flat $work/tiny_row.spef --mode func=$cases/tiny_row_mean_number.sdc \
        --work $work/flat_mean_number
    expect_pass flat_modes flat $work/tiny_row.spef \
        --mode func=$cases/tiny_row_mean.sdc --mode shift=$cases/tiny_row_shift.sdc \
        --corner slow typ fast --work $work/flat_modes
    expect_fail flat_shift_skew "shift fast hold slack -0\.[0-9]+ ns from|shift fast: u_b1/cell_in_data\[0\] hold -0\.[0-9]+ ns" \
        flat $work/tiny_row.spef --mode func=$cases/tiny_row.sdc \
        --mode shift=$cases/tiny_row_shift_skew.sdc --work $work/flat_shift_skew

    # Reports with a section cut or a line garbled on the way out of the timer
    edited() {
        local script=$1
        shift
        python3 $scripts/flat_timing.py $(row_args) --hier $hier_lefs \
            --timer "$cases/edit_timer.sh '$script' $row_timer" \
            --mode func=$cases/tiny_row.sdc "$@"
    }
    expect_fail flat_no_hold_section "printed no WORST min line" \
        edited '/^WORST min/d' --work $work/flat_no_hold_section
    expect_fail flat_port_left_out "left out the port paths u_b0/cell_out_data\[0\] min" \
        edited '0,/^PORT .* min /{/^PORT .* min /d}' --work $work/flat_port_left_out
    expect_fail flat_garbled_line "cannot read the port line u_b0/cell_out_data\[0\] min" \
        edited '0,/^PORT .* min /{/^PORT .* min /s/ clocked$//}' \
        --work $work/flat_garbled_line
    expect_fail flat_reference "sets -reference_pin" \
        flat $work/tiny_row.spef --mode func=$cases/tiny_row_reference.sdc \
        --work $work/flat_reference
    expect_fail flat_no_row "holds 0 instances of tiny_link" \
        python3 $scripts/flat_timing.py $(row_args) --top-netlist \
        $work/tiny_link.v --top tiny_link --mode func=$cases/tiny_row.sdc \
        --work $work/flat_no_row
fi

# --------------------------------------------------------------------------
# Scan shift and reset
# --------------------------------------------------------------------------

if wants scan_shift || wants reset_check; then
    for variant in good broken xsource noreset; do
        python3 $cases/make_tiny.py scan $variant $work/scan_$variant.v
    done
fi

if wants scan_shift; then
    scan_shift() {
        local name=$1
        shift
        python3 $scripts/scan_shift.py --top scan_block --liberty $slow \
            --chains 2 --work $work/$name "$@"
    }
    expect_pass shift_good scan_shift shift_good --netlist $work/scan_good.v
    expect_pass shift_good_four_state scan_shift shift_good_four_state \
        --netlist $work/scan_good.v --sim iverilog
    expect_pass shift_flop_list scan_shift shift_flop_list \
        --netlist $work/scan_good.v --chains-file $cases/chains_flops.txt
    expect_fail shift_broken "chain from scan_in\[0\] after 3 flops reaches nothing" \
        scan_shift shift_broken --netlist $work/scan_broken.v
    expect_fail shift_long "chain 0 traces to 5 flops, the chain file lists 6|chain 0 \(6 flops\) passed [0-9]+ of 64 bits" \
        scan_shift shift_long --netlist $work/scan_good.v \
        --chains-file $cases/chains_long.txt
    expect_fail shift_xsource "X chain 1 cycle" \
        scan_shift shift_xsource --netlist $work/scan_xsource.v --sim iverilog \
        --chains-file $cases/chains_good.txt
    expect_fail shift_garbled "cannot read 'chain 1 has five flops'" \
        scan_shift shift_garbled --netlist $work/scan_good.v \
        --chains-file $cases/chains_garbled.txt
    expect_fail shift_width "scan_in has 2 bits, expected 8" \
        python3 $scripts/scan_shift.py --top scan_block --liberty $slow \
        --netlist $work/scan_good.v --work $work/shift_width
fi

# The project's simulator, given by the Makefile as SIM, runs the same
# benches when it is set.
project_sim=${SIM:-}
if [ -z "$project_sim" ] && { wants scan_shift || wants reset_check; }; then
    echo "note: SIM is not set, so the project simulator runs are left out"
fi

if wants scan_shift && [ -n "$project_sim" ]; then
    expect_pass shift_project_sim scan_shift shift_project_sim \
        --netlist $work/scan_good.v --sim "$project_sim"
    expect_fail shift_project_sim_x "chain 1 \(5 flops\) passed 0 of 64 bits" \
        scan_shift shift_project_sim_x --netlist $work/scan_xsource.v \
        --sim "$project_sim" --chains-file $cases/chains_good.txt
fi

if wants reset_check; then
    reset_check() {
        local name=$1
        shift
        python3 $scripts/reset_check.py --top scan_block --liberty $slow \
            --hold scan_en=0 test_mode=0 --work $work/$name "$@"
    }
    expect_pass reset_good reset_check reset_good --netlist $work/scan_good.v
    expect_fail reset_noreset "ahb_hreadyout is X or Z in [0-9]+ of [0-9]+ samples" \
        reset_check reset_noreset --netlist $work/scan_noreset.v
    expect_fail reset_two_state "Verilator is two-state" \
        reset_check reset_two_state --netlist $work/scan_good.v --sim verilator
    if [ -n "$project_sim" ]; then
        expect_pass reset_project_sim reset_check reset_project_sim \
            --netlist $work/scan_good.v --sim "$project_sim"
        expect_fail reset_project_sim_x "ahb_hreadyout is X or Z" \
            reset_check reset_project_sim_x --netlist $work/scan_noreset.v \
            --sim "$project_sim"
    fi
    expect_fail reset_port "ahb_hready is not a port of scan_block" \
        python3 $scripts/reset_check.py --top scan_block --liberty $slow \
        --netlist $work/scan_good.v --work $work/reset_port
fi

# --------------------------------------------------------------------------
# Idle power
# --------------------------------------------------------------------------

# The bench prints its windows, and a second run of each dumps its window.
# Arguments are the prefix of the files written and the link netlist.
bench_activity() {
    local prefix=$work/$1
    local netlist=$2
    python3 $cases/make_tiny.py models --netlist $netlist \
        --top tiny_link --liberty $slow --output ${prefix}_cells.v &&
    iverilog -g2012 -s tiny_power_tb -o ${prefix}_power.vvp \
        ${prefix}_cells.v $netlist $cases/tiny_power_tb.sv &&
    vvp -n ${prefix}_power.vvp +load > ${prefix}_load.log &&
    vvp -n ${prefix}_power.vvp > ${prefix}_idle.log &&
    local window &&
    for window in load idle; do
        python3 $scripts/activity_window.py ${prefix}_$window.log \
            --window $window --scope tiny_power_tb.dut \
            --vcd ${prefix}_$window.vcd \
            --output ${prefix}_${window}_window.sv &&
        iverilog -g2012 -s tiny_power_tb -s activity_window \
            -o ${prefix}_${window}_window.vvp ${prefix}_cells.v \
            $netlist $cases/tiny_power_tb.sv \
            ${prefix}_${window}_window.sv || return 1
    done &&
    vvp -n ${prefix}_load_window.vvp +load &&
    vvp -n ${prefix}_idle_window.vvp
}

build_activity() {
    bench_activity tiny $work/tiny_link.v
}

# The link block with a clock tree of three buffers and two spare groups,
# whose flop and clock gate have their clock pins tied low. The unclocked
# variant also ties the clock pin of one of the block's own flops.
build_spares() {
    local variant
    for variant in good unclocked; do
        python3 $cases/make_tiny.py spares $variant --netlist $work/tiny_link.v \
            --output $work/tiny_spares_$variant.v --map $work/tiny_spares_$variant.csv &&
        python3 $cases/make_tiny.py spef --netlist $work/tiny_spares_$variant.v \
            --top tiny_link --liberty $slow --output $work/tiny_spares_$variant.spef &&
        bench_activity tiny_spares_$variant $work/tiny_spares_$variant.v || return 1
    done
}

if wants idle_power; then
    step power_build_row build_row
    step power_build_activity build_activity
    idle_power() {
        local name=$1
        shift
        python3 $scripts/idle_power.py --netlist $work/tiny_link.v \
            --top tiny_link --liberty $slow --sdc $cases/tiny_link.sdc \
            --spef $work/tiny_link.spef --timer sta --work $work/$name "$@"
    }
    expect_pass power_good idle_power power_good --load $work/tiny_load.vcd \
        --idle $work/tiny_idle.vcd --scope tiny_power_tb/dut \
        --macro-count 0 --max-ratio 40
    expect_fail power_busy_idle "idle power is 100.00% of load, above 40.0%" \
        idle_power power_busy_idle --load $work/tiny_load.vcd \
        --idle $work/tiny_load.vcd --scope tiny_power_tb/dut \
        --macro-count 0 --max-ratio 40
    expect_fail power_scope "load activity covers 0.0% of pins" \
        idle_power power_scope --load $work/tiny_load.vcd \
        --idle $work/tiny_idle.vcd --scope tb/absent --macro-count 0
    expect_fail power_macros "0 instances match RM_\*, expected 6" \
        idle_power power_macros --load $work/tiny_load.vcd \
        --idle $work/tiny_idle.vcd --scope tiny_power_tb/dut --max-ratio 40
    printf 'FIGURE idle_start_ns 900\nFIGURE idle_end_ns 400\n' \
        > $work/tiny_backwards.log
    expect_fail power_window_backwards "ends at 400.0 ns, not after its start" \
        python3 $scripts/activity_window.py $work/tiny_backwards.log \
        --window idle --scope tiny_power_tb.dut --vcd $work/unused.vcd \
        --output $work/unused.sv
    expect_fail power_window_missing "has no FIGURE steady_start_ns line" \
        python3 $scripts/activity_window.py $work/tiny_backwards.log \
        --window load --scope tiny_power_tb.dut --vcd $work/unused.vcd \
        --output $work/unused.sv
    expect_fail power_no_activity "idle activity not found" \
        idle_power power_no_activity --load $work/tiny_load.vcd \
        --idle $work/absent.vcd --scope tiny_power_tb/dut --macro-count 0
fi

# --------------------------------------------------------------------------
# Power breakdown
# --------------------------------------------------------------------------

# The link block's registers carry bare names, so one group takes them all.
if wants power_breakdown; then
    step breakdown_build_row build_row
    step breakdown_build_activity build_activity
    breakdown() {
        local name=$1
        shift
        python3 $scripts/power_breakdown.py --netlist $work/tiny_link.v \
            --top tiny_link --verilog $work/tiny_link.v --liberty $slow \
            --sdc $cases/tiny_link.sdc --spef $work/tiny_link.spef \
            --load-activity $work/tiny_load.vcd --idle-activity $work/tiny_idle.vcd \
            --clock-port clk --macro-count 0 --timer sta --work $work/$name "$@"
    }
    expect_pass breakdown_good breakdown breakdown_good \
        --scope tiny_power_tb.dut --module registers=_
    expect_fail breakdown_no_module "no register matches the module group lanes, banks, refit" \
        breakdown breakdown_no_module --scope tiny_power_tb.dut
    sed '/ stage_clock /d' $work/tiny_load.vcd > $work/tiny_load_partial.vcd
    expect_fail breakdown_partial "load activity lacks 3 of 35 nets|load activity covers [0-9.]+% of pins .* below 99.0%|3 register clock nets are unknown" \
        breakdown breakdown_partial --scope tiny_power_tb.dut --module registers=_ \
        --load-activity $work/tiny_load_partial.vcd
    expect_fail breakdown_scope "has no signals under the scope tiny_power_tb.absent" \
        breakdown breakdown_scope --scope tiny_power_tb.absent --module registers=_
    expect_fail breakdown_clock_port "clock port hclk is not an input of tiny_link" \
        breakdown breakdown_clock_port --scope tiny_power_tb.dut \
        --module registers=_ --clock-port clk hclk

    # Spare cells apart
    step breakdown_build_spares build_spares
    spares() {
        local name=$1
        local variant=$2
        shift 2
        python3 $scripts/power_breakdown.py --netlist $work/tiny_spares_$variant.v \
            --top tiny_link --verilog $work/tiny_spares_$variant.v --liberty $slow \
            --sdc $cases/tiny_link.sdc --spef $work/tiny_spares_$variant.spef \
            --load-activity $work/tiny_spares_${variant}_load.vcd \
            --idle-activity $work/tiny_spares_${variant}_idle.vcd \
            --clock-port clk --macro-count 0 --timer sta --scope tiny_power_tb.dut \
            --module registers=_ --work $work/$name "$@"
    }
    expect_pass breakdown_spares_good spares breakdown_spares_good good \
        --spares $work/tiny_spares_good.csv
    expect_pass breakdown_spares_group grep -qE \
        "^ +spare cells +0\.0[0-9]{2} " $work/breakdown_spares_good.log
    expect_pass breakdown_spares_coverage grep -q \
        "load activity covers 100.00% of [0-9]* pins, 27 pins of 10 spare cells left out" \
        $work/breakdown_spares_good.log
    expect_pass breakdown_clock_fanout grep -qE "^ +4-7 +2 +0$" \
        $work/breakdown_spares_good.log
    expect_pass breakdown_clock_leaf grep -qE "^ +leaf buffers +2 +9 " \
        $work/breakdown_spares_good.log
    expect_fail breakdown_spares_unjudged "load activity covers 94.44% of pins \(136 of 144\), below 99.0%|1 registers have no clock from clk \(spare_g000_sdfrbpq_1_0\)" \
        spares breakdown_spares_unjudged good
    expect_fail breakdown_unclocked "1 registers have no clock from clk \(_[0-9]+_\)" \
        spares breakdown_unclocked unclocked --spares $work/tiny_spares_unclocked.csv
    expect_pass breakdown_unclocked_alone test "$(grep -c '^FAIL' $work/breakdown_unclocked.log)" = 1
    { cat $work/tiny_spares_good.csv
      echo "g009,0.0,0.0,link,spare_g009_inv_1_0,sg13g2_inv_1,0.0,0.0,free"; } \
        > $work/tiny_spares_stray.csv
    expect_fail breakdown_spares_stray "spare map names 1 cells that the layout lacks \(spare_g009_inv_1_0\)" \
        spares breakdown_spares_stray good --spares $work/tiny_spares_stray.csv
    sed 's/spare_g001_inv_1_0,sg13g2_inv_1/spare_g001_inv_1_0,sg13g2_inv_2/' \
        $work/tiny_spares_good.csv > $work/tiny_spares_master.csv
    expect_fail breakdown_spares_master "spare_g001_inv_1_0 is sg13g2_inv_1, not sg13g2_inv_2" \
        spares breakdown_spares_master good --spares $work/tiny_spares_master.csv

    # Clock wire length from a routed DEF
    route_lengths() {
        python3 -c "import sys; sys.path.insert(0, '$scripts')
from power_breakdown import route_lengths
lengths = route_lengths('$1', {'clk', 'c_root', 'c_a[0]'})
print(' '.join(f'{name}={value:g}' for name, value in sorted(lengths.items())))"
    }
    # A few routed clock nets, written here so that no layout file is kept
    # in the repository: a tapered route with a rectangle, vias, a mask and
    # a virtual point, a plain trunk, a data net and an unrouted clock net.
    cat > $work/clock_routes.def <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 4 ;
    - clk ( PIN clk ) ( c_top A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED Metal2 TAPER ( 5000 1000 ) RECT ( 105 40 135 320 )
      NEW Metal3 ( 5000 1000 ) ( 15000 * ) Via3_YX
      NEW Metal4 ( 15000 1000 ) ( * 4000 ) ( 12000 * 60 )
      NEW Metal2 MASK 1 ( 12000 4000 ) VIRTUAL ( 30000 4000 ) ( 30000 5000 ) ;
    - c_root ( c_top X ) ( c_left A ) ( c_right A ) + USE CLOCK
      + ROUTED Metal3 ( 20000 20000 ) ( 20000 26000 )
      NEW Metal3 ( 20000 20000 ) ( 26000 20000 )
      + WEIGHT 2 ;
    - d ( PIN d ) ( r0 D )
      + ROUTED Metal2 ( 1000 1000 ) ( 90000 1000 ) ;
    - \c_a[0] ( c_left X ) ( r0 CLK ) + USE CLOCK ;
END NETS

END DESIGN
DEF
    expect_pass breakdown_routes_run route_lengths $work/clock_routes.def
    expect_pass breakdown_routes grep -qx "c_a\[0\]=0 c_root=12 clk=17" \
        $work/breakdown_routes_run.log
    sed 's/( 20000 20000 ) ( 20000 26000 )/( * 20000 ) ( 20000 26000 )/' \
        $work/clock_routes.def > $work/clock_routes_relative.def
    expect_fail breakdown_routes_relative "the net c_root starts a path at \* 20000" \
        route_lengths $work/clock_routes_relative.def
fi

# --------------------------------------------------------------------------
# Pins against the earlier release
# --------------------------------------------------------------------------

# The committed abstract passes against itself, and fails with one pin
# moved by a track and with the outline grown by a site. The reference is
# the file itself, so the tests need no history in the checkout.
if wants pin_compare; then
    expect_pass pins_same python3 $scripts/pin_compare.py --lef views/omp.lef \
        --reference views/omp.lef
    sed 's/RECT  620.78 1273.06 620.98 1273.86/RECT  621.26 1273.06 621.46 1273.86/' \
        views/omp.lef > $work/pins_moved.lef
    expect_fail pins_moved "1 pins differ, first: ahb_haddr\\[0\\] shapes" \
        python3 $scripts/pin_compare.py --lef $work/pins_moved.lef \
        --reference views/omp.lef
    sed 's/SIZE 1901.28 BY 1273.86/SIZE 1901.76 BY 1273.86/' views/omp.lef > $work/pins_wide.lef
    expect_fail pins_wide "outline 1901.76 x 1273.86 um, was 1901.28 x 1273.86 um" \
        python3 $scripts/pin_compare.py --lef $work/pins_wide.lef \
        --reference views/omp.lef
fi

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

if wants spare_map; then
    for variant in good missing_type open_input stray_input exhausted bus_channel pin_band far_cell; do
        python3 $cases/spare_def.py $variant $work/spare_$variant.def
    done
    spare_map() {
        local variant=$1
        shift
        python3 $scripts/spare_map.py --def $work/spare_$variant.def \
            --lef "${lefs[@]}" --types sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 \
            sg13g2_tielo --map $work/spare_$variant.csv \
            --work $work/spare_$variant "$@"
    }
    expect_pass spare_good spare_map good
    expect_pass spare_map_used grep -q ",spare_g001_inv_1,sg13g2_inv_1,.*,used" \
        $work/spare_good.csv
    expect_fail spare_missing_type "1 groups lack base types: g002 lacks sg13g2_nor2_1" \
        spare_map missing_type
    expect_fail spare_open_input "1 spares neither free nor used: spare_g001_nand2_0 inputs B unconnected" \
        spare_map open_input
    expect_fail spare_stray_input "spare_g002_nand2_0 has its output open and A=spare_g001_low_0 off its group's tie nets" \
        spare_map stray_input
    expect_fail spare_exhausted "no free spare left of sg13g2_nor2_1$" \
        spare_map exhausted
    expect_fail spare_bus_channel "bus channel from y 299.9 to 309.1 um|1 spares in a kept band: spare_g003_inv_0$" \
        spare_map bus_channel
    expect_fail spare_pin_band "1 spares in a kept band: spare_g002_tiehi_0$" \
        spare_map pin_band
    expect_fail spare_far_cell "outside the kept bands is 155.5 um from the nearest group of a base type \(at most 100.0\)|587,250 " \
        spare_map far_cell
    expect_fail spare_kept_reach "a standard cell in a kept band is 119.1 um" \
        spare_map good --max-distance-kept 100
    expect_fail spare_no_bus "no bus pin found" spare_map good --bus-prefix ahb_
    expect_fail spare_missing "file not found: .*spare_absent.def" spare_map absent
fi

# --------------------------------------------------------------------------
# Masks of a metal-only change
# --------------------------------------------------------------------------

# Activ (1/0) is not in the kit's layer map, so it is reported by its
# stream number.
if wants mask_diff; then
    python3 $cases/mask_gds.py base $work/mask_base.gds
    python3 $cases/mask_gds.py base $work/mask_same.gds
    python3 $cases/mask_gds.py metal2 $work/mask_metal2.gds
    python3 $cases/mask_gds.py activ $work/mask_activ.gds
    python3 $cases/mask_gds.py label $work/mask_label.gds
    mask_diff() {
        python3 $scripts/mask_diff.py --before $work/mask_base.gds --top tiny_block \
            --map $layer_map "$@"
    }
    expect_pass mask_same mask_diff --after $work/mask_same.gds
    expect_pass mask_metal2 mask_diff --after $work/mask_metal2.gds \
        --may-change Via1 Metal2 "Metal2 text"
    expect_fail mask_metal2_held "masks that must stay differ: Metal2$" \
        mask_diff --after $work/mask_metal2.gds
    expect_fail mask_label "Metal2 text +10/25 +0.000 +2 +differs|masks that must stay differ: Metal2 text$" \
        mask_diff --after $work/mask_label.gds --may-change Via1 Metal2
    expect_fail mask_activ "1/0 +1/0 +1.080 +0 +differs|masks that must stay differ: 1/0$" \
        mask_diff --after $work/mask_activ.gds --may-change Via1 Metal2 "Metal2 text"
    expect_fail mask_top "has no cell other_block" \
        mask_diff --after $work/mask_same.gds --top other_block
    expect_fail mask_missing "GDS not found" mask_diff --after $work/absent.gds
fi

# --------------------------------------------------------------------------
# Mutant proofs
# --------------------------------------------------------------------------

# Mutants 1 and 23 are caught by the bench, so neither proof may close.
# Mutant 1 differs at a port within a few cycles and must give a
# counterexample. Mutant 23 differs only after a dictionary pass, which no
# bounded run reaches. Mutant 15 is proved in the same run, which shares
# the model of release 1.0.
if wants mutant_proof; then
    mutants=tests/cases/mutants
    mutant_proof() {
        python3 $scripts/mutant_proof.py "$@" --work $work/mutant_proof --liberty $slow \
            $sram/lib/RM_IHPSG13_1P_{512x16,512x32,64x64}_c2_bm_bist_slow_1p08V_125C.lib
    }
    expect_fail mutant_caught "mutant 1 \(d89257e, [^)]*\): FAILED in [0-9]+ s, counterexample: ahb_|mutant 15 \(d89257e, [^)]*\): PROVED in|mutant 23 \(d89257e, [^)]*\): [UF][A-Z]*ED in|mutant proofs: 1 of 3 proved" \
        mutant_proof --jobs 3 --limit 45 $mutants/caught $mutants/row-1.0/15.json
    expect_fail mutant_stale "line 265 of rtl/omp_lane.sv at d89257e reads" \
        mutant_proof $mutants/bad/stale.json
    expect_fail mutant_unchanged "leaves rtl/omp_lane.sv as it is" \
        mutant_proof $mutants/bad/unchanged.json
    expect_fail mutant_revision "cannot read designs/omp.json at revision v0.9" \
        mutant_proof $mutants/bad/absent_revision.json
    expect_fail mutant_garbled "cannot read .*garbled.json" \
        mutant_proof $mutants/bad/garbled.json
    expect_fail mutant_missing "mutant file not found" \
        mutant_proof $mutants/absent.json

    # Survivors of a draw's report against the set. Mutant 22 of S22 is
    # proved, and mutant 27 is listed with an undecided proof, which still
    # fails.
    reports=$mutants/reports
    set=$mutants/row-2.0
    expect_pass mutant_report \
        mutant_proof --jobs 2 --limit 60 --report $reports/one.csv $set/22.json
    expect_fail mutant_listed "mutant 27 \(ccf42a5, [^)]*\): UNDECIDED in .*; listed: The residual|mutant proofs: 1 of 2 proved, 1 listed as undecided, 0 neither proved nor listed" \
        mutant_proof --jobs 2 --limit 30 --report $reports/listed.csv $set/22.json $set/27.json
    expect_fail mutant_uncovered "survivor 99 of [^ ]*uncovered.csv \(control\) has no mutant file, so it is neither proved nor listed|mutant proofs: 1 of 1 proved, 0 listed as undecided, 1 neither proved nor listed" \
        mutant_proof --report $reports/uncovered.csv $set/22.json
    expect_fail mutant_moved "survivor 22 of [^ ]*moved.csv reads 'rtl/omp_refit.sv:329" \
        mutant_proof --report $reports/moved.csv $set/22.json
    expect_fail mutant_not_survivor "mutant 27 is no survivor of [^ ]*one.csv" \
        mutant_proof --limit 30 --report $reports/one.csv $set/22.json $set/27.json
    expect_pass mutant_report_equivalent \
        mutant_proof --jobs 2 --limit 60 --report $reports/equivalent.csv $set/22.json
    expect_fail mutant_report_verdict "line 5 of [^ ]*verdict.csv has the verdict 'timed out'" \
        mutant_proof --report $reports/verdict.csv $set/22.json
    expect_fail mutant_report_garbled "does not start with the header" \
        mutant_proof --report $reports/garbled.csv $set/22.json
    expect_fail mutant_report_missing "mutant report not found" \
        mutant_proof --report $reports/absent.csv $set/22.json
fi

# --------------------------------------------------------------------------
# Listed misses
# --------------------------------------------------------------------------

# A listed item may fail, with its own figure, but no other, and a listed
# item that passes must come off the list.
if wants listed_misses; then
    misses=$cases/misses
    listed() { python3 $scripts/listed_misses.py floorplan "$@" --misses $misses/misses.txt; }
    expect_pass misses_listed listed $misses/listed.out.txt 1
    expect_fail misses_mended "listed miss no longer fails" listed $misses/mended.out.txt 0
    expect_fail misses_unlisted "not listed: FAIL floorplan: pin cell_in_valid" listed $misses/unlisted.out.txt 1
    expect_fail misses_fuller "not listed: FAIL floorplan: utilization 61.20%" listed $misses/fuller.out.txt 1
    expect_fail misses_emptier "not listed: FAIL floorplan: utilization 48.00%" listed $misses/emptier.out.txt 1
    expect_fail misses_crashed "status 1 and no failed item" listed $misses/crashed.out.txt 1
    expect_fail misses_garbled "garbled.txt:1: expected CHECK" \
        python3 $scripts/listed_misses.py floorplan $misses/listed.out.txt 1 --misses $misses/garbled.txt
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
