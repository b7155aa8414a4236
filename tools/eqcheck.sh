#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh : prove a netlist of sctp_demux equal to its RTL
# ============================================================================
# bash tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR RTL_FILES..

set -euo pipefail

netlist=$1
stages=$2
shift 2
# eqcheck refuses a path through a symbolic link, and build/ is one.
work=$(realpath -m "$1")
shift
rtl_files=("$@")

synth_exe=${SYNTH_EXE:-gatesyn}
equiv_exe=${EQUIV_EXE:-eqcheck}
top=sctp_demux
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# ---------------------------------------------------------------- libraries
# Every Vt and the scan cells, since a netlist from layout holds repair cells of any Vt.
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir"/asap7sc7p5t_{SIMPLE,AO,OA}_${vt}_SS_nldm_211120.lib.gz)
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir"/{fakeram_256x128,fakeram_256x64,fakeram7_256x32}.lib)

lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# ---------------------------------------------------------------- inputs
# The inputs lie one folder below the working folder, as eqcheck requires.
rm -rf "$work"
mkdir -p "$work/inputs"

# A derivative level's defines, as its design description gives them
define_flags=()
for define in ${EQUIV_DEFINES:-}; do
  define_flags+=(-D "$define")
done

"$synth_exe" ref --top $top "${lib_flags[@]}" "${define_flags[@]}" --remove-port scan_out \
  --findings "$work/inputs/ref.found" -o "$work/inputs/ref.v" "${rtl_files[@]}"

# The chains are not in the RTL, so scan_out is taken off the copy's ports and
# its drivers stay as inner nets.
python3 - "$netlist" "$work/inputs/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"\bmodule\s+sctp_demux\s*\((.*?)\)\s*;", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck.sh: sctp_demux has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, declared = re.subn(r"\boutput\s*(\[\s*23\s*:\s*0\s*\])\s*scan_out\s*;", r"wire \1 scan_out;", text)
if declared != 1:
    sys.exit("eqcheck.sh: no single declaration of output scan_out")
open(sys.argv[2], "w").write(text)
EOF

hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/inputs/stages"
  hints="hints: ['inputs/stages']"
fi

# ---------------------------------------------------------------- spare registers
# A metal-only ECO puts an RTL register on a spare flip-flop, whose instance
# name pairs with nothing in gatesyn's ladder, and without that one pair the
# ladder gives no relation at all. Each row of EQUIV_MAP (register, instance,
# output pin) whose instance the netlist holds replaces the register's line in
# the copy of ladder.txt. A row whose instance is absent is left out, because
# a synthesized netlist keeps the register under its own name. eqcheck takes
# hints as guidance only, so a wrong row fails the proof.
if [ -n "${EQUIV_MAP:-}" ]; then
  if [ ! -f "$work/inputs/stages/ladder.txt" ]; then
    echo "eqcheck.sh: EQUIV_MAP needs the ladder of the synthesis stages, and $stages has none" >&2
    exit 1
  fi
  python3 - "$EQUIV_MAP" "$work/inputs/netlist.v" "$work/inputs/stages/ladder.txt" <<'EOF_MAP'
import re
import sys

map_file, netlist_file, ladder_file = sys.argv[1:]
rows = []
for line in open(map_file):
    fields = line.split("#", 1)[0].split()
    if not fields:
        continue
    if len(fields) != 3 or fields[2] not in ("Q", "QN"):
        sys.exit(f"eqcheck.sh: {map_file}: a row is register, instance and Q or QN: {line.strip()}")
    rows.append(fields)
if not rows:
    sys.exit(f"eqcheck.sh: {map_file} holds no register")

netlist = open(netlist_file).read()
instances = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", netlist, re.M))

ladder = open(ladder_file).read().split("\n")
for register, instance, pin in rows:
    if instance not in instances:
        print(f"eqcheck.sh: {register} stays on its own register, the netlist holds no {instance}")
        continue
    polarity = "inverted" if pin == "QN" else "same"
    found = [index for index, text in enumerate(ladder)
             if not text.startswith("#") and text.split("\t")[0] == register]
    if len(found) != 1:
        sys.exit(f"eqcheck.sh: the ladder has {len(found)} lines for {register}, expected 1")
    ladder[found[0]] = "\t".join([register, "kept", instance, pin, polarity, "-"])
    print(f"eqcheck.sh: {register} is paired with {instance} ({pin}, {polarity})")
open(ladder_file, "w").write("\n".join(ladder))
EOF_MAP
fi

# Where the reference holds an x or an undriven net, the netlist may give any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/inputs/ref.found"; then
  golden_x=dont_care
fi

# ---------------------------------------------------------------- job
# Two clocks, so the pulse rule is off. scan_en is held at 0, as in operation.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, axil_clk]
control_rule: off
constants: {scan_en: 0}
$hints
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

# ---------------------------------------------------------------- run
# Only exit status 0 is a proof. Status 2 is no answer, which can hide a real
# difference.
cd "$work"
set +e
"$equiv_exe" --config job.yaml
status=$?
set -e
if [ $status -ne 0 ]; then
  echo "eqcheck.sh: $netlist is not proved equal to the RTL (eqcheck exit $status), see $work/eqcheck.log" >&2
  exit 1
fi
echo "eqcheck.sh: $netlist is equal to the RTL"
