# stage targets live in the included fragments
.DEFAULT_GOAL := all

-include flow/flow.mk
-include flow/eco.mk
-include model/model.mk
-include scripts/checks.mk
-include flow/top.mk
-include scripts/layout_checks.mk
-include scripts/sim_checks.mk
-include scripts/flat_timing.mk
-include scripts/handoff.mk
