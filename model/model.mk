# ---------------------------------------------------------------------------
# model.mk : Murphi model checking of the slab rotation
# ---------------------------------------------------------------------------

MODEL_SRC     := model/murphi
MODEL_DIR     := $(BUILD)/model
MODELS        := vpf_protocol vpf_pipeline
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
MODEL_CPUS    ?=

# Deadlock is a stuck state in the message model, which ends once every
# slab is spilled. The pipeline model runs forever and checks liveness.
vpf_protocol_CHECK := --deadlock-detection stuck
vpf_pipeline_CHECK := --deadlock-detection off

MODEL_PIN := $(if $(MODEL_CPUS),taskset -c $(MODEL_CPUS))

.PHONY: model
model:
	@mkdir -p $(MODEL_DIR)
	@failed=""; \
	for name in $(MODELS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  case $$name in \
	    vpf_protocol) check="$(vpf_protocol_CHECK)" ;; \
	    *)            check="$(vpf_pipeline_CHECK)" ;; \
	  esac; \
	  rumur $$check --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c \
	    $(MODEL_SRC)/$$name.m > $$log 2>&1 \
	  && gcc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread >> $$log 2>&1 \
	  && start=$$(date +%s) \
	  && $(MODEL_PIN) timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name >> $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "FAIL $$name: no result within $(MODEL_LIMIT) s"; failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "FAIL $$name: see $$log"; failed="$$failed $$name"; \
	  else \
	    echo "PASS $$name: $$(grep -E '^[[:space:]]*[0-9]+ states' $$log | sed 's/^[[:space:]]*//') ($$(( $$(date +%s) - start )) s)"; \
	  fi; \
	done; \
	test -z "$$failed"
