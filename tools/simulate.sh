#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# simulate.sh  Four-state simulation with poppy for the project's checks
# ----------------------------------------------------------------------------
set -euo pipefail

top=""
files=""
threads=4
options=()
plusargs=()
timed=0

while [ $# -gt 0 ]; do
  case "$1" in
    --top)            top=$2; shift 2 ;;
    --files)          files=$2; shift 2 ;;
    --threads)        threads=$2; shift 2 ;;
    # A netlist runs with the kit's cell models, whose timing blocks are
    # left out, so it simulates without delays.
    --gates)          options+=(-nospecify); shift ;;
    # A timed netlist keeps the models' timing blocks and takes its delays
    # from SDF files, the macros' at their pins. Timing check violations are
    # only reported, to the named file, and never make a value unknown.
    --sdf)            options+=(-sdf "max:$2"); timed=1; shift 2 ;;
    --sdf-macros)     options+=(-sdf_macro "$2"); shift 2 ;;
    --timing-report)  options+=(-tchk_report "$2"); shift 2 ;;
    --activity)       options+=(--activity "$2"); shift 2 ;;
    --activity-scope) options+=(--activity-scope "$2"); shift 2 ;;
    --activity-from)  options+=(--activity-from "$2"); shift 2 ;;
    +*)               plusargs+=("$1"); shift ;;
    *)                echo "simulate.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

if [ -z "$top" ] || [ ! -f "$files" ]; then
  echo "simulate.sh: --top and an existing --files list are required" >&2
  exit 2
fi

if [ "$timed" = 1 ]; then
  options+=(-sdf_mtm max -sdf_port_wires)
fi

exec poppy sim -f "$files" --top "$top" --threads "$threads" "${options[@]}" "${plusargs[@]}"
