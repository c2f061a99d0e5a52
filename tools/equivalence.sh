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

# The reference holds a clock gate that the RTL instantiates as a cell, and eqcheck pairs it with
# exactly one gate of the netlist, so a twin that layout adds for part of its registers leaves them
# without a partner and the search ends with no answer. Each such twin is folded into its original
# twice, once on the original's inputs and once on its own, and both copies have to prove.
fold_twins() {
    python3 - "$@" <<'EOF'
import re
import sys

reference, source, copy, side = sys.argv[1:]
gate = re.compile(r"^[ \t]*(ICG\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);\n", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")


def gates(text):
    return {found[2].strip().lstrip("\\"): (found, {name: net.strip() for name, net in pin.findall(found[3])})
            for found in gate.finditer(text)}


def connection(net):
    return re.compile(r"\(\s*" + re.escape(net) + r"\s*\)")


def spelled(net):
    return net + " " if net.startswith("\\") else net


held = set(gates(open(reference).read()))
text = open(source).read()
netlist = gates(text)
twins = {}
for name in netlist:
    original = name.rsplit("_", 1)[0]
    if name not in held and original in held and original in netlist:
        twins[name] = original
if side == "list":
    print(" ".join(sorted(twins)))
    sys.exit()

edits = []
for twin, original in twins.items():
    (twin_text, twin_pins), (original_text, _) = netlist[twin], netlist[original]
    edits.append((twin_text.start(), twin_text.end(), ""))
    if side == "south":
        block = original_text[0]
        for name in ("CLK", "ENA", "SE"):
            block = re.sub(r"\." + name + r"\([^()]*\)", lambda _: f".{name}({spelled(twin_pins[name])})", block)
        edits.append((original_text.start(), original_text.end(), block))
for start, end, block in sorted(edits, reverse=True):
    text = text[:start] + block + text[end:]

for twin, original in twins.items():
    twin_clock, clock = netlist[twin][1]["GCLK"], netlist[original][1]["GCLK"]
    text = re.sub(r"^[ \t]*wire\s+" + re.escape(twin_clock) + r"\s*;\n", "", text, flags=re.M)
    text = connection(twin_clock).sub(lambda _: f"({spelled(clock)})", text)
open(copy, "w").write(text)
EOF
}

twins=$(fold_twins "$run/in/ref.v" "$run/in/net.v" - list)
if [[ -z $twins ]]; then
    jobs=("$run")
else
    echo "clock gates folded into their originals: $twins"
    jobs=("$run/north" "$run/south")
    for side in north south; do
        mkdir -p "$run/$side/in"
        cp -r "$run/in/ref.v" "$run/in/ref.v.boxes" "$run/in/stages" "$run/$side/in/"
        fold_twins "$run/in/ref.v" "$run/in/net.v" "$run/$side/in/net.v" $side
    done
fi

# the job runs in its own folder, so every library goes in by its real path
list=$(for lib in $libs; do printf "'%s', " "$(readlink -f "$lib")"; done)

start=$SECONDS
status=0
unproved=0
for place in "${jobs[@]}"; do
    sed "s|LIBERTY_FILES|[${list%, }]|" "$job" > "$place/job.yaml"
    if [[ -n ${THREADS:-} ]]; then
        echo "threads: $THREADS" >> "$place/job.yaml"
    fi
    result=0
    (cd "$place" && ${EQCHECK:-eqcheck} --config job.yaml > eqcheck.out 2>&1) || result=$?
    grep -h "Verdict" "$place/eqcheck.out" || tail -5 "$place/eqcheck.out"
    if (( result != 0 )); then
        unproved=$((unproved + 1))
        (( status != 0 )) || status=$result
    fi
done
echo "equivalence of $netlist: exit $status after $((SECONDS - start)) s, logs in $run"

# the verdict for the flow gate: unproved 0 only for a proof
mkdir -p "$folder/reports"
printf 'unproved %d\nseconds %d\n' "$unproved" "$((SECONDS - start))" > "$folder/reports/equivalence.rpt"
exit $status
