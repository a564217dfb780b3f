#!/bin/bash
# Hand-off views read back by the tools that take them

set -u
handoff_dir=$1
read_dir=$2
scripts=$(dirname "$0")
python=${PYTHON:-python3}
mkdir -p "$read_dir"
summary=$read_dir/summary.txt
: > "$summary"
failed=""

# Run one read into its log and keep its verdict and figures (name, log, command)
read_view() {
  local name=$1 log=$2 level=${1%% *}
  shift 2
  echo -n "handoff-read: $name ... "
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=pass
  if [ $status -ne 0 ] || ! grep -q "read: PASS $level\b" "$log"; then
    verdict=FAIL
    failed="$failed, $name"
  fi
  echo "$verdict"
  {
    echo "$name: $verdict (exit $status, $log)"
    grep -E 'read: (LEF macro|pin shapes|Liberty (cell|time)|pins in|linked|worst|[0-9]+ drivers|[0-9]+ of |bounding box|LEF outline|layer .* reaches|[0-9]+ empty|[a-z_]+ placed [0-9]+ times|[0-9]+ cells|FAIL)' "$log" \
      | sed 's/^[a-z]* read: /  /'
  } >> "$summary"
}

for level in egu_bank egu_update nereid_egu; do
  views=$handoff_dir/$level

  # Read the abstract at each corner
  for corner in SS TT FF; do
    read_view "$level abstract $corner" "$read_dir/${level}_abstract_$corner.log" \
      env READ_LEVEL=$level READ_CORNER=$corner READ_VIEW_DIR="$views" READ_OUT_DIR="$read_dir/wrapper_$corner" \
      openroad -exit -no_init -no_splash "$scripts/abstract.tcl"
  done

  # Read the netlist with its parasitics, the top with the partitions' Liberty
  partition_libs=""
  if [ $level = nereid_egu ]; then
    partition_libs="$handoff_dir/egu_bank/egu_bank_SS.lib $handoff_dir/egu_update/egu_update_SS.lib"
  fi
  read_view "$level netlist SS" "$read_dir/${level}_netlist.log" \
    env READ_LEVEL=$level READ_VIEW_DIR="$views" READ_PARTITION_LIBS="$partition_libs" \
    sta -threads 4 -no_init -no_splash -exit "$scripts/netlist.tcl"

  # Read the layout
  read_view "$level gds" "$read_dir/${level}_gds.log" \
    "$python" "$scripts/gds.py" --gds "$views/$level.gds" --lef "$views/$level.lef" --top $level
done

cat "$summary"
if [ -n "$failed" ]; then
  echo "handoff-read: FAIL at ${failed#, }"
  exit 1
fi
echo "handoff-read: PASS, every view read"
