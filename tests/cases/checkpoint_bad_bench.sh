#!/usr/bin/env bash
test=
latency=1
for argument in "$@"; do
    case $argument in
        +test=*) test=${argument#+test=} ;;
        +latency=*) latency=${argument#+latency=} ;;
    esac
done

case $test/$latency in
    checkpoint_limit/1)
        echo "FIGURE checkpoint_cycles 4626"
        echo "BENCH PASS"
        ;;
    checkpoint_limit/*)
        echo "BENCH PASS"
        ;;
    checkpoint/*)
        echo "FIGURE checkpoint_cycles 2950"
        echo "BENCH FAIL (1 errors)"
        ;;
    *)
        echo "FIGURE resume_checkpoint_cycles 3000"
        sleep 60
        echo "BENCH PASS"
        ;;
esac
