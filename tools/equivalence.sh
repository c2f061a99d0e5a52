#!/bin/bash
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real FOLDER/eqcheck with every input copied into in/ below it.
set -euo pipefail
top=$1
folder=$2
netlist=$3
job=$4
libs=$5
removed=$6
boxes=${7:-}

run=$(readlink -f "$folder")/eqcheck
rm -rf "$run"
rm -f "$folder/reports/equivalence.rpt"
mkdir -p "$run/in"

# reference from the synthesized sources, without the outputs that scan adds
ref_options=()
copy_options=()
for lib in $libs; do
    ref_options+=(--lib "$lib")
done
for box in $boxes; do
    ref_options+=(--blackbox "$box")
done
for port in $removed; do
    ref_options+=(--remove-port "$port")
    copy_options+=(--remove-output "$port")
done
mapfile -t sources < "$folder/1_synth.f"
${SYNTH:-gatesyn} ref --top "$top" "${ref_options[@]}" --findings "$run/in/ref.findings" -o "$run/in/ref.v" \
    "${sources[@]}" > "$run/ref.log" 2>&1 || { tail -20 "$run/ref.log"; exit 1; }

python3 scripts/netlist_copy.py "$netlist" "$run/in/net.v" "${copy_options[@]}"
cp -r "$folder/1_synth.stages" "$run/in/stages"

# the job runs in its own folder, so every library goes in by its real path
list=$(for lib in $libs; do printf "'%s', " "$(readlink -f "$lib")"; done)
sed "s|LIBERTY_FILES|[${list%, }]|" "$job" > "$run/job.yaml"

start=$SECONDS
status=0
(cd "$run" && ${EQCHECK:-eqcheck} --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h "Verdict" "$run/eqcheck.out" || tail -5 "$run/eqcheck.out"
echo "equivalence of $netlist: exit $status after $((SECONDS - start)) s, logs in $run"

# the verdict for the flow gate: unproved 0 only for a proof
mkdir -p "$folder/reports"
printf 'unproved %d\nseconds %d\n' "$(( status == 0 ? 0 : 1 ))" "$((SECONDS - start))" > "$folder/reports/equivalence.rpt"
exit $status
