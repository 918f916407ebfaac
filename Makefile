# stage targets live in the included fragments
.DEFAULT_GOAL := all

-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
