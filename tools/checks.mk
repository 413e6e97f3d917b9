# ============================================================================
# checks.mk : simulator and timer commands of the own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

# Four-state, zero-delay runs with the kit's cell and SRAM models. A bench
# ends with 1 on $error or $fatal, and prints its verdict on the last lines.
SIMULATE = poppy sim -f tb/kit_models.f --timescale 1ns/1ps --threads 1 --build-threads $(CHECK_THREADS)

# simulate(files, bench top, include folder, log)
simulate = $(SIMULATE) $(1) $(if $(3),-I $(3)) --top $(2) > $(4) 2>&1

# bench_run(files, bench top, plusargs, log): one run of a bench
bench_run = $(SIMULATE) $(1) --top $(2) $(3) > $(4) 2>&1

# unit_run(file list, bench top, log): one unit bench. Each list names its
# own models, so the kit's list stays out.
UNIT_SIMULATE = poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(CHECK_THREADS)
unit_run = $(UNIT_SIMULATE) -f $(1) --top $(2) > $(3) 2>&1

# A failed assertion or $error is reported on a line that starts so.
SIMULATOR_ERROR := ^ERROR:

# ----------------------------------------------------------------------------
# Timer
# ----------------------------------------------------------------------------

# The router's timer runs the parasitics, flat timing and clock tree scripts.
RUN_CHECK_LAYOUT = laypnr -threads $(CHECK_THREADS) -exit
