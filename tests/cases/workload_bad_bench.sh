#!/usr/bin/env bash
seed=1
for argument in "$@"; do
    case $argument in
        +seed=*) seed=${argument#+seed=} ;;
    esac
done

case $seed in
    2)
        echo "FIGURE tile_updates_per_cycle 1.943"
        echo "BENCH PASS"
        ;;
    3)
        echo "BENCH PASS"
        ;;
    4)
        echo "FIGURE tile_updates_per_cycle 2.000"
        echo "BENCH FAIL (1 errors)"
        ;;
    5)
        echo "FIGURE tile_updates_per_cycle 2.000"
        kill -SEGV $$
        ;;
    6)
        echo "FIGURE tile_updates_per_cycle 2.000"
        sleep 60
        echo "BENCH PASS"
        ;;
    *)
        echo "FIGURE tile_updates_per_cycle 2.000"
        echo "BENCH PASS"
        ;;
esac
