#!/bin/sh
# Usage: tools/eqcheck/run.sh FOLDER JOB_TEMPLATE REFERENCE NETLIST STAGES [PORT...]
set -eu

folder=$1
template=$2
reference=$3
netlist=$4
stages=$5
shift 5

# INPUTS
# The checker refuses paths through symbolic links and inputs in its working folder, so every
# input is copied into the real folder's in/ below it.
mkdir -p "$folder"
work=$(realpath "$folder")
root=$(pwd)
rm -rf "$work/in" "$work/report.json" "$work/eq.log"
mkdir -p "$work/in/lib"
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp -r "$stages" "$work/in/stages"
if [ $# -gt 0 ]; then
    python3 "$root/tools/eqcheck/drop_ports.py" "$netlist" "$work/in/netlist.v" "$@"
else
    cp "$netlist" "$work/in/netlist.v"
fi

libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in LVT RVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        for library in "$libraries"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
            name=$(basename "$library" .gz)
            case $library in
                *.gz) gzip -dc "$library" > "$work/in/lib/$name" ;;
                *) cp "$library" "$work/in/lib/$name" ;;
            esac
        done
    done
done
cp "$libraries/fakeram_256x128.lib" "$libraries/fakeram7_256x32.lib" "$work/in/lib/"

# JOB
list=$(cd "$work" && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)
sed -e "s|@LIBERTY@|$list|" -e "s|@THREADS@|${THREADS:-8}|" "$template" > "$work/job.yaml"

# RUN
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
exit $status
