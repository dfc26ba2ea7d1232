#!/usr/bin/env bash
# scripts/flow_stage.sh BLOCK STAGE
set -euo pipefail

# the whole script is read before it runs, and the call below stands on one line, so editing
# the script never disturbs a run in progress
main() {
  # a stage's own steps run one after another: under `make -j` the flow's make would otherwise
  # take jobs from the caller and start a step before the one it reads has written its file
  unset MAKEFLAGS MFLAGS
  block=$1
  stage=$2
  root=$(pwd)
  # FLOW_BUILD puts a trial beside the main build, FLOW_LANE_VIEWS gives it fixed lane views
  out=$root/${FLOW_BUILD:-build/flow}/$block
  work=$root/${FLOW_BUILD:-build/flow}/orfs
  results=$work/results/asap7/$block/base
  logs=$work/logs/asap7/$block/base
  mkdir -p "$out"

  # flops are swapped to SDFH after synthesis, so synthesis may not map to scan or DFFHQx4 cells
  synth_dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
  place_dont_use="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*"
  dont_use=$place_dont_use
  if [ "$stage" = synth ]; then
    dont_use=$synth_dont_use
  fi

  # Each block's stages run on a fixed number of threads, which is among their inputs: the
  # router's results repeat exactly only at the same count. FLOW_THREADS overrides it.
  case $block in
    lane) threads=6 ;;
    *) threads=8 ;;
  esac
  # Detailed routing takes most of each block's build: it runs on 14 threads.
  if [ "$stage" = route ]; then
    threads=14
  fi
  # so does the top's ECO, whose route reads every wire again
  if [ "$block" = carnarvon ] && [ "$stage" = eco ]; then
    threads=14
  fi
  threads=${FLOW_THREADS:-$threads}

  orfs=(make -C "$FLOW_HOME" --no-print-directory
    "DESIGN_CONFIG=$root/flow/$block/config.mk"
    "WORK_HOME=$work"
    "PROJECT_ROOT=$root"
    "NUM_CORES=$threads"
    "DONT_USE_CELLS=$dont_use")
  # The top is placed against the placed lane's views and timed from its clock tree on
  # against the routed lane's.
  lane_views=$root/build/flow/lane/views
  case $stage in
    synth|floorplan|place|global|report) lane_views=$root/build/flow/lane/views_placed ;;
  esac
  lane_views=${FLOW_LANE_VIEWS:-$lane_views}
  if [ "$block" = carnarvon ]; then
    orfs+=("LANE_VIEWS=$lane_views")
  fi

  # ROUTE_END_ITERATION stops the detailed route after that pass of the router, for trials;
  # it is among the route stage's inputs. By default the router runs to its end.
  if [ -n "${ROUTE_END_ITERATION:-}" ] && [ "$stage" = route ]; then
    orfs+=("DETAILED_ROUTE_END_ITERATION=$ROUTE_END_ITERATION")
  fi
  # The top's GDS takes the lanes' layout from the GDS of the lane's ECO stage, the one that is
  # handed off, without which the merge stops on an empty lane cell.
  lane_gds=$root/build/flow/lane/eco.gds
  if [ "$block" = carnarvon ] && { [ "$stage" = final ] || [ "$stage" = eco ]; }; then
    orfs+=("ADDITIONAL_GDS=$lane_gds")
    # layer resistances and the nets' names ahead of the final report (flow/carnarvon/final_pre.tcl)
    orfs+=("PRE_FINAL_REPORT_TCL=$root/flow/carnarvon/final_pre.tcl")
  fi

  # The ECO's kind: "buffers" repairs with new cells and routes their nets again
  # (flow/common/eco.tcl); "swap" only swaps cells on hold paths to a slower flavour of the same
  # footprint, with no route (flow/common/eco_swap.tcl); "both" swaps first, then repairs what
  # the swaps left and routes again the nets that flow/$block/eco_route_nets names. The top's
  # ECO routes stalled from their fourth pass (carnarvon-eco-1, carnarvon-route-6,
  # carnarvon-eco-2); after the swaps only 23 endpoints want buffers, and with the spot's nets
  # and rsp_data[251] routed again from the start, and routes in rounds, "both" routes the top
  # clean (carnarvon-eco-3). The top takes "both" unless ECO_KIND says otherwise.
  eco_kind=buffers
  if [ "$block" = carnarvon ]; then
    eco_kind=both
  fi
  eco_kind=${ECO_KIND:-$eco_kind}
  if [ "$stage" = eco ]; then
    case $eco_kind in
      buffers) ;;
      swap|both) orfs+=("ECO_KIND=$eco_kind") ;;
      *) echo "unknown ECO_KIND $eco_kind" >&2; exit 2 ;;
    esac
  fi

  # Nets that the route left in violation where the router's marker list does not reach them
  # (a route taken from a pass), one a line in flow/$block/eco_route_nets, are routed again by
  # the ECO; ECO_ROUTE_NETS overrides the file. The top's ECO route stops after its tenth
  # pass: its passes cost about 16 minutes each, and every one of its routes so far has
  # stalled from its fourth pass on.
  eco_nets_file=$root/flow/$block/eco_route_nets
  if [ "$stage" = eco ] && [ -z "${ECO_ROUTE_NETS:-}" ] && [ -f "$eco_nets_file" ] && [ "$eco_kind" != swap ]; then
    ECO_ROUTE_NETS=$(sed -e 's/#.*//' "$eco_nets_file" | tr -s ' \t\n' ' ' | sed -e 's/^ //' -e 's/ $//')
  fi
  # Endpoints that sign-off reads under the hold margin while the ECO's estimate reads them
  # over it, one a line in flow/$block/eco_hold_pins, get buffers until the ECO reads them
  # ECO_HOLD_PIN_MARGIN ps or more (flow/common/eco.tcl); ECO_HOLD_PINS overrides the file.
  eco_pins_file=$root/flow/$block/eco_hold_pins
  if [ "$stage" = eco ] && [ -z "${ECO_HOLD_PINS:-}" ] && [ -f "$eco_pins_file" ] && [ "$eco_kind" != swap ]; then
    ECO_HOLD_PINS=$(sed -e 's/#.*//' "$eco_pins_file" | tr -s ' \t\n' ' ' | sed -e 's/^ //' -e 's/ $//')
  fi
  # The top's named endpoints include lane 4's read data at the top, which the flat timing of
  # both levels reads about 6.7 ps worse than the lane's timing view does (carnarvon-eco-3): the
  # top holds them to 10 ps by the ECO's estimate.
  if [ "$block" = carnarvon ] && [ "$stage" = eco ] && [ "$eco_kind" != swap ]; then
    ECO_HOLD_PIN_MARGIN=${ECO_HOLD_PIN_MARGIN:-10}
  fi
  # A stalled route is followed by routes of the nets at its markers and near them
  # (flow/common/eco.tcl, ECO_ROUTE_ROUNDS): the top's took 143 violations to none in one
  # such route (carnarvon-eco-2), so its ECO routes up to three times.
  if [ "$block" = carnarvon ] && [ "$stage" = eco ] && [ "$eco_kind" != swap ]; then
    ECO_ROUTE_END_ITERATION=${ECO_ROUTE_END_ITERATION:-10}
    ECO_ROUTE_ROUNDS=${ECO_ROUTE_ROUNDS:-3}
  fi

  # the top's ECO routes again the nets of cells abutting a changed cell (flow/common/eco.tcl)
  if [ "$block" = carnarvon ] && [ "$stage" = eco ]; then
    orfs+=("ECO_PIN_RULES=1")
  fi

  # the ECO's margins in ps and its full route (flow/common/eco.tcl), when given
  for setting in ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_FULL_ROUTE ECO_ROUTE_NETS ECO_ROUTE_END_ITERATION ECO_ROUTE_ROUNDS ECO_HOLD_PINS ECO_HOLD_PIN_MARGIN; do
    if [ "$stage" = eco ] && [ -n "${!setting:-}" ]; then
      orfs+=("$setting=${!setting}")
    fi
  done

  # the lane's sizing settings, for runs ahead of the RTL's defaults
  for setting in LANE_SOURCES WRITE_DEPTH; do
    if [ "$block" = lane ] && [ -n "${!setting:-}" ]; then
      orfs+=("$setting=${!setting}")
    fi
  done

  # inputs of each stage, by content
  inputs=("$root/flow/$block/config.mk" "$root/flow/common/settings.mk" "$root/constraints/$block/flow.sdc" "$root/constraints/$block/func.sdc")
  previous=""
  case $stage in
    synth)
      read -r -a sources <<< "$("${orfs[@]}" print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')"
      inputs+=("${sources[@]}")
      if [ "$block" = carnarvon ]; then
        inputs+=("$lane_views"/lane.lef)
      fi
      for hook in "$root"/flow/$block/synth*.tcl; do
        if [ -f "$hook" ]; then
          inputs+=("$hook")
        fi
      done
      ;;
    floorplan)
      previous=synth
      for hook in "$root"/flow/$block/*.tcl; do
        case $(basename "$hook") in
          cts_*|route_*|droute_*|final_*) ;;
          *) inputs+=("$hook") ;;
        esac
      done
      inputs+=("$root/flow/common/scan.tcl")
      if [ "$block" = carnarvon ]; then
        inputs+=("$lane_views"/lane*)
      fi
      ;;
    place)
      previous=floorplan
      inputs+=("$root/flow/common/global_place_report.tcl" "$root/flow/common/scan_stitch.tcl" "$root/flow/common/repair_report.tcl")
      ;;
    global)
      previous=floorplan
      inputs+=("$root/flow/common/global_place_report.tcl" "$root/flow/common/scan_stitch.tcl")
      ;;
    report)
      previous=place
      inputs+=("$root/flow/common/report.tcl")
      ;;
    cts)
      previous=place
      inputs+=("$root"/flow/common/clock.mk "$root"/flow/common/cts_*.tcl)
      inputs+=($(ls "$root"/flow/$block/clock.mk "$root"/flow/$block/cts_*.tcl 2>/dev/null || true))
      inputs+=("$root/flow/common/scan_reorder.tcl" "$root/flow/common/scan_port_buffer.tcl")
      # the top's tree and every later stage are timed against the routed lane's views
      if [ "$block" = carnarvon ]; then
        inputs+=("$lane_views"/lane*)
      fi
      ;;
    grt)
      previous=cts
      inputs+=("$root"/flow/common/route.mk "$root"/flow/common/route_*.tcl)
      inputs+=($(ls "$root"/flow/$block/route.mk "$root"/flow/$block/route_*.tcl 2>/dev/null || true))
      ;;
    route)
      previous=grt
      inputs+=($(ls "$root"/flow/$block/droute_*.tcl 2>/dev/null || true))
      ;;
    final)
      previous=route
      inputs+=($(ls "$root"/flow/$block/final_*.tcl 2>/dev/null || true))
      if [ "$block" = carnarvon ]; then
        inputs+=("$lane_gds")
      fi
      ;;
    eco)
      previous=final
      if [ "$eco_kind" != swap ]; then
        inputs+=("$root/flow/common/eco.tcl")
      fi
      if [ "$eco_kind" != buffers ]; then
        inputs+=("$root/flow/common/eco_swap.tcl")
      fi
      inputs+=($(ls "$root"/flow/$block/final_*.tcl 2>/dev/null || true))
      if [ "$block" = carnarvon ]; then
        inputs+=("$lane_gds")
      fi
      ;;
    views)
      # The lane's views come from its finishing stage, which the top's tree was built against;
      # the top's from the stage that is handed off (VIEW_STAGE, final or eco; eco by default).
      previous=final
      if [ "$block" = carnarvon ]; then
        previous=${VIEW_STAGE:-eco}
      fi
      inputs+=("$root/flow/common/views.tcl")
      ;;
    views_placed)
      previous=place
      inputs+=("$root/flow/common/views.tcl")
      ;;
    *)
      echo "unknown stage $stage" >&2
      exit 2
      ;;
  esac

  stamp=$out/$stage.hash
  {
    echo "$block $stage"
    if [ -n "$previous" ]; then
      cat "$out/$previous.hash"
    fi
    printf '%s\n' "${orfs[@]:2}"
    sha256sum "${inputs[@]}"
  } | sha256sum | cut -d' ' -f1 > "$stamp.new"

  if [ -f "$stamp" ] && cmp -s "$stamp" "$stamp.new"; then
    echo "$block $stage: inputs unchanged, kept"
    rm "$stamp.new"
    exit 0
  fi
  rm -f "$stamp"

  case $stage in
    synth)
      rm -f "$results/clock_period.txt"
      "${orfs[@]}" do-yosys-canonicalize do-yosys do-1_synth
      cp "$results/1_2_yosys.v" "$out/synth.v"
      cp "$work/reports/asap7/$block/base/synth_stat.txt" "$out/synth_stat.txt"
      ;;
    floorplan)
      "${orfs[@]}" do-floorplan
      cp "$results/2_floorplan.odb" "$out/floorplan.odb"
      ;;
    global)
      "${orfs[@]}" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
      cp "$results/3_3_place_gp.odb" "$out/global_placed.odb"
      ;;
    place)
      "${orfs[@]}" do-place do-3_6_place_repair_timing
      cp "$results/3_6_place_repair_timing.odb" "$out/placed.odb"
      cp "$results/3_place.sdc" "$out/placed.sdc"
      ;;
    report)
      "${orfs[@]}" "RUN_SCRIPT=$root/flow/common/report.tcl" "REPORT_DIR=$out/reports" RUN_LOG_NAME_STEM=report run
      ;;
    cts)
      # the clock tree starts from the database that the placement's timing repair wrote
      cp "$out/placed.odb" "$results/3_place.odb"
      cp "$out/placed.sdc" "$results/3_place.sdc"
      "${orfs[@]}" do-cts
      cp "$results/4_cts.odb" "$out/cts.odb"
      cp "$results/4_cts.sdc" "$out/cts.sdc"
      ;;
    grt)
      "${orfs[@]}" do-5_1_grt
      cp "$results/5_1_grt.odb" "$out/grt.odb"
      ;;
    route)
      # ROUTE_RESUME=1 starts detailed routing from the last database that an interrupted run
      # wrote after a pass (flow/carnarvon/droute_pre.tcl); the router keeps its routed nets and
      # goes on repairing. The stage's result then names the pass it resumed from.
      # ROUTE_FROM_PASS=1 takes that last database as the stage's route as it stands, with the
      # violations of its pass: the router's marker list for it, or for the last pass that wrote
      # one, stays in the database, and the ECO stage routes the nets that it names again
      # (flow/common/eco.tcl), so that a route cut short near its end needs no further pass here.
      # As with ROUTE_RESUME, the stage's inputs are those of a whole route and route.resumed
      # says where its database came from.
      rm -f "$out/route.resumed"
      if [ "${ROUTE_FROM_PASS:-0}" = 1 ]; then
        last=$(ls "$results"/droute_passes/drt_iter*.odb 2>/dev/null | sort -V | tail -n 1 || true)
        if [ -z "$last" ]; then
          echo "$block route: no pass to take in $results/droute_passes" >&2
          exit 1
        fi
        cp "$last" "$results/5_2_route.odb"
        echo "taken from $(basename "$last") of the run before, with its violations, for the ECO stage" > "$out/route.resumed"
        echo "$block route: taking $(basename "$last") as the route"
        "${orfs[@]}" do-5_3_fillcell do-5_route do-5_route.sdc
        cp "$results/5_route.odb" "$out/routed.odb"
        mv "$stamp.new" "$stamp"
        echo "$block $stage: done"
        return 0
      fi
      if [ "${ROUTE_RESUME:-0}" = 1 ]; then
        last=$(ls "$results"/droute_passes/drt_iter*.odb 2>/dev/null | sort -V | tail -n 1 || true)
        if [ -z "$last" ]; then
          echo "$block route: no pass to resume from in $results/droute_passes" >&2
          exit 1
        fi
        rm -rf "$results/droute_passes.resumed"
        mv "$results/droute_passes" "$results/droute_passes.resumed"
        cp "$results/droute_passes.resumed/$(basename "$last")" "$results/5_1_grt.odb"
        echo "resumed from $(basename "$last") of the run before" > "$out/route.resumed"
        echo "$block route: resuming from $(basename "$last")"
      else
        cp "$out/grt.odb" "$results/5_1_grt.odb"
      fi
      "${orfs[@]}" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
      cp "$results/5_route.odb" "$out/routed.odb"
      ;;
    final)
      "${orfs[@]}" do-finish do-gds
      cp "$results/6_final.odb" "$out/final.odb"
      cp "$results/6_final.sdc" "$out/final.sdc"
      cp "$results/6_final.v" "$out/final.v"
      cp "$results/6_final.spef" "$out/final.spef"
      cp "$results/6_final.gds" "$out/final.gds"
      ;;
    eco)
      # the ECO starts from the finishing stage's database, not from an earlier ECO's
      for kind in odb sdc v spef gds; do
        cp "$out/final.$kind" "$results/6_final.$kind"
      done
      case $eco_kind in
        swap)
          "${orfs[@]}" "RUN_SCRIPT=$root/flow/common/eco_swap.tcl" RUN_LOG_NAME_STEM=6_0_eco run
          ;;
        both)
          # The swaps keep every wire, so the finishing stage's extraction still holds for the
          # repair that follows them.
          "${orfs[@]}" "RUN_SCRIPT=$root/flow/common/eco_swap.tcl" RUN_LOG_NAME_STEM=6_0_eco_swap run
          cp "$results/6_1_fill.odb" "$results/6_final.odb"
          cp "$work/reports/asap7/$block/base/eco_swaps.txt" "$out/eco_swaps.txt"
          "${orfs[@]}" "RUN_SCRIPT=$root/flow/common/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco run
          ;;
        *)
          "${orfs[@]}" "RUN_SCRIPT=$root/flow/common/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco run
          ;;
      esac
      "${orfs[@]}" do-6_report do-gds
      for kind in odb sdc v spef gds; do
        cp "$results/6_final.$kind" "$out/eco.$kind"
      done
      ;;
    views|views_placed)
      # One session a corner, or every view gets the slow corner's clock to output. The lane's
      # views come from the routed database ahead of the ECO, which the top's tree was built
      # against; the lane's ECO changes only the scan-enable buffering (lane-eco-1). The top's
      # come from the stage that is handed off.
      source=$previous
      if [ "$stage" = views_placed ]; then
        source=placed
      fi
      mkdir -p "$out/$stage"
      for corner in slow typical fast; do
        "${orfs[@]}" "RUN_SCRIPT=$root/flow/common/views.tcl" "VIEW_CORNER=$corner" "VIEW_DIR=$out/$stage" \
          "VIEW_SOURCE=$out/$source" \
          "VIEW_SDC=$root/constraints/$block/func.sdc" "RUN_LOG_NAME_STEM=${stage}_$corner" run
      done
      ;;
  esac
  mv "$stamp.new" "$stamp"
  echo "$block $stage: done"
}

main "$@"; exit $?
