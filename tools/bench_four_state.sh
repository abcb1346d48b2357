# four-state runs of the bench, sourced by scripts/run_bench.sh
mkdir -p build/poppy/logs
rm -f build/poppy/logs/*
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  echo "-nospecify"
  printf '%s\n' "${design[@]}"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  printf '%s\n' "${models[@]}" "${bench[@]}"
} > build/poppy/files.f

for run in "${selected[@]}"; do
  seed=1
  [[ "$run" =~ \+seed=([0-9]+) ]] && seed="${BASH_REMATCH[1]}"
  run_one build/poppy "$run" poppy sim -f build/poppy/files.f --top ldc_tb --seed "$seed" \
    --cache build/poppy/cache --threads 1 &
  while [ "$(jobs -r | wc -l)" -ge "$parallel" ]; do wait -n; done
done
wait

echo "four-state"
report build/poppy || status=1
