# Simulator calls of the activity studies (checks/activity). Kept apart from tools.mk, which the flow's stages
# list among their inputs, so that a change here rebuilds no stage.
ACTIVITY_SIM := tools/activity_sim.sh
ACTIVITY_THREADS ?= 4
activity_sim_build = env SIM_SAIF=$(3) SIM_THREADS=$(ACTIVITY_THREADS) $(ACTIVITY_SIM) build $(1) galaxite_ice_tb $(2)
activity_sim_run = $(ACTIVITY_SIM) run $(1) $(2) $(3)
