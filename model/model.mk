# ============================================================================
# model.mk  Reference model self-test and protocol models
# ============================================================================

MODEL_BUILD ?= build/model

.PHONY: model model-test

# Murphi models and their seeded faults, outside CI
model:
	MODEL_BUILD=$(abspath $(MODEL_BUILD)) sh model/murphi/run.sh all

model-test:
	mkdir -p $(MODEL_BUILD)
	verilator --binary --timing -j 4 -Itests/cases --Mdir $(MODEL_BUILD)/test_obj -o rfd_model_test \
	  --top-module rfd_model_test model/rfd_model_pkg.sv tests/model/rfd_model_test.sv
	$(MODEL_BUILD)/test_obj/rfd_model_test +verilator+quiet
