# simulator command and router naming behind checks/checks.mk

# scan shift bench in four states from X, with the kit's cell models and their timing off: $(1) file list
checks_scan_sim = timeout $(CHECKS_TIMEOUT) poppy sim -f $(1) --top scan_shift_bench -nospecify \
  --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed 1

# laypnr's repair_timing -hold names each buffer that it inserts hold<N> (seen on a copy of the placed partition)
HOLD_BUFFER_NAMES = hold*

# clock latency and flat timing of the routed levels, both netlists and their parasitics (read_spef -path)
CHECKS_TIMER = $(PNR_EXE)
