#!/usr/bin/env bash
set -eu
fault=$1
input=$2
output=$3
mkdir -p "$(dirname "$output")"

case $input in
  *.v)
    [ "$fault" = xprop ] || { echo "plant_fault: $fault needs a database"; exit 1; }
    sed 's/\.Y(out_valid)/.Y(out_valid_cut)/' "$input" > "$output.new"
    if cmp -s "$input" "$output.new"; then
      rm "$output.new"
      echo "plant_fault: no driver of out_valid found in $input"
      exit 1
    fi
    mv "$output.new" "$output"
    echo "fault: out_valid driver cut in $output"
    ;;
  *.tcl)
    [ "$fault" = chains-setting ] || { echo "plant_fault: $fault needs a database"; exit 1; }
    sed 's/^set scan_chains 8$/set scan_chains 7/' "$input" > "$output.new"
    if cmp -s "$input" "$output.new"; then
      rm "$output.new"
      echo "plant_fault: no setting of 8 scan chains found in $input"
      exit 1
    fi
    mv "$output.new" "$output"
    echo "fault: scan_chains set to 7 in $output"
    ;;
  *)
    FAULT=$fault FAULT_IN=$input FAULT_OUT=$output.new \
      ${OPENROAD:-openroad} -no_init -exit -threads 4 "$(dirname "$0")/plant_fault.tcl" > "$output.log" 2>&1 \
      || { tail -5 "$output.log"; exit 1; }
    mv "$output.new" "$output"
    grep "^fault:" "$output.log"
    ;;
esac
