# four-state reset run on a gate netlist, sourced by scripts/check_reset.sh
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  echo "-nospecify"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  printf '%s\n' "${models[@]}" "$netlist" tb/own/reset_tb.sv
} > "$folder/files.f"

timeout 600 poppy sim -f "$folder/files.f" --top reset_tb --seed 1 --cache "$folder/cache" --threads 4 \
  > "$folder/reset.log" 2>&1
status=$?
