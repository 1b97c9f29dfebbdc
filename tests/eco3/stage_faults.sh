#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# stage_faults.sh : the ECO 3 stage must stop on faulty settings
# -----------------------------------------------------------------------------
# Usage: stage_faults.sh FLOW_NAME START_ODB WORK_FOLDER PNR_COMMAND...
# Each case runs the stage on the start with one setting changed in a copy
# of flow/, and passes only when the stage fails with the expected message.

set -euo pipefail

flow_name=$1
start=$2
work=$3
shift 3
pnr=("$@")

# setting value expected message
cases=(
  "eco3_ready_loss_ps 0.5 ready outputs and"
  "eco3_max_gap_sites 4 no gap of spacer cells"
  "eco3_buffer BUFx2_MISSING no master"
)

status=0
for entry in "${cases[@]}"; do
  read -r setting value expect <<< "$entry"
  folder=$work/$setting
  rm -rf "$folder" && mkdir -p "$folder"
  cp -r flow "$folder/flow"
  settings=$folder/flow/$flow_name/eco3_settings.tcl
  sed -i "s/^set $setting .*/set $setting $value/" "$settings"
  if ! grep -q "^set $setting $value\$" "$settings"; then
    echo "stage fault $setting: the setting was not found"
    status=1
    continue
  fi
  if FLOW_DIR=$folder/flow/$flow_name ECO_START=$start LAYOUT_DIR=$folder/layout \
     "${pnr[@]}" "$folder/flow/lib/eco3.tcl" > "$folder/stage.log" 2>&1; then
    echo "stage fault $setting = $value: the stage passed"
    status=1
  elif grep -q "$expect" "$folder/stage.log"; then
    echo "stage fault $setting = $value: stopped, as it must ($(grep -m 1 "$expect" "$folder/stage.log" | cut -c1-100))"
  else
    echo "stage fault $setting = $value: failed without '$expect'"
    tail -n 5 "$folder/stage.log"
    status=1
  fi
done
exit $status
