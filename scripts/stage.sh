#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

if (($# < 2)); then
  echo "usage: scripts/stage.sh LEVEL STAGE [INPUT...]" >&2
  exit 2
fi
level=$1
stage=$2
shift 2
extra_inputs=("$@")

stages=(1_floorplan 2_pdn 3_place 4_cts 5_route 6_finish)
# A flow variant (release 1.2's is VARIANT=power) has its stage scripts and settings in
# flow/VARIANT/LEVEL and its build in build/VARIANT/LEVEL. Its scripts may source the
# release flow's, which therefore count as its inputs too. SOURCE_DIR names the folder whose
# rtl/ a variant synthesizes.
variant=${VARIANT:-}
if [[ -n $variant ]]; then
  flow_dirs=(flow/"$level" flow/"$variant"/"$level")
  build_dir=build/$variant/$level
else
  flow_dirs=(flow/"$level")
  build_dir=build/$level
fi

# STAGE INPUTS AND COMMAND
inputs=()
case $stage in
  synth)
    # SYNTH is the whole command, PNR the one that runs a layout script.
    output=$build_dir/synth/netlist.v
    command=$SYNTH
    while IFS= read -r file; do
      inputs+=("$file")
    done < <(find "${SOURCE_DIR:-.}"/rtl -type f | sed 's|^\./||' | sort)
    ;;
  [1-6]_*)
    number=${stage%%_*}
    if [[ ${stages[number - 1]} != "$stage" ]]; then
      echo "stage.sh: unknown stage $stage" >&2
      exit 2
    fi
    script=${flow_dirs[-1]}/$stage.tcl
    output=$build_dir/$stage.odb
    command="$PNR $script"
    if ((number == 1)); then
      inputs+=("$build_dir/synth/netlist.v")
    else
      inputs+=("$build_dir/${stages[number - 2]}.odb")
    fi
    # Settings and helpers of the level, but not the other stages' scripts.
    for dir in "${flow_dirs[@]}"; do
      for file in "$dir"/*; do
        [[ $(basename "$file") =~ ^[0-9]_ ]] || inputs+=("$file")
      done
    done
    shared_dirs=(flow/common flow/scan)
    [[ -n $variant ]] && shared_dirs+=(flow/"$variant"/common flow/"$variant"/scan)
    while IFS= read -r file; do
      inputs+=("$file")
    done < <(find -L "${shared_dirs[@]}" -type f 2>/dev/null | sort)
    ;;
  *)
    echo "stage.sh: unknown stage $stage" >&2
    exit 2
    ;;
esac
inputs+=(constraints/"$level".*.sdc)
inputs+=("${extra_inputs[@]}")

# Words of the command that name files (its script) count as inputs too.
for word in $command; do
  word=${word//\"/}
  word=${word//\'/}
  [[ -f $word ]] && inputs+=("$word")
done

for file in "${inputs[@]}"; do
  if [[ ! -f $file ]]; then
    echo "stage.sh: $level $stage: input $file is missing" >&2
    exit 1
  fi
done

# CONTENT HASH
digest() {
  {
    printf 'command %s\n' "$command"
    printf '%s\n' "${inputs[@]}" | sort -u | xargs -d '\n' sha256sum
  } | sha256sum | cut -d' ' -f1
}

stamp=$output.stamp
wanted=$(digest)
if [[ -f $stamp && -f $output ]]; then
  read -r recorded_inputs recorded_output < "$stamp" || true
  current_output=$(sha256sum "$output" | cut -d' ' -f1)
  if [[ $recorded_inputs == "$wanted" && $recorded_output == "$current_output" ]]; then
    echo "$level $stage: unchanged, skipped"
    exit 0
  fi
fi

# RUN
mkdir -p "$build_dir/logs" "$(dirname "$output")"
rm -f "$stamp"
log=$build_dir/logs/$stage.log
echo "$level $stage: $command"
export LEVEL=$level BUILD_DIR=$build_dir THREADS=${THREADS:-8}
start=$(date +%s)
if ! bash -c "$command" > "$log" 2>&1; then
  tail -n 40 "$log" >&2
  echo "$level $stage: failed, see $log" >&2
  exit 1
fi
if [[ ! -f $output ]]; then
  tail -n 40 "$log" >&2
  echo "$level $stage: finished without writing $output" >&2
  exit 1
fi
echo "$wanted $(sha256sum "$output" | cut -d' ' -f1)" > "$stamp"
echo "$level $stage: done in $(($(date +%s) - start)) s, log $log"
