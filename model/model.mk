# Murphi models of the bank port protocol: make model, make model-variants

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16

MODELS := bank_messages bank_pipeline

.PHONY: model model-variants

# Each model must finish inside the time limit with every check and cover met.
model:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for name in $(MODELS); do \
	  $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    $(MODEL_DIR)/$$name.m -o $(MODEL_BUILD)/$$name.c || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log); \
	  if [ $$result -eq 0 ]; then \
	    echo "model $$name: PASS ($$states, $${seconds} s)"; \
	  elif [ $$result -eq 124 ]; then \
	    echo "model $$name: FAIL (timed out after $(MODEL_TIMEOUT) s)"; status=1; \
	  else \
	    echo "model $$name: FAIL (see $(MODEL_BUILD)/$$name.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each broken variant must fail on the check listed for it in variants.txt.
model-variants:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	grep -v '^#' $(MODEL_DIR)/variants.txt | while read name variant expected; do \
	  base=$(MODEL_BUILD)/$${name}_variant$$variant; \
	  sed "s/^  VARIANT : 0;/  VARIANT : $$variant;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck $$base.m -o $$base.c || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 1 ] && grep -qE "$$expected" $$base.log; then \
	    echo "variant $$name $$variant: fails as expected ($$expected)"; \
	  else \
	    echo "variant $$name $$variant: WRONG (exit $$result, expected: $$expected)"; exit 1; \
	  fi; \
	done || status=1; \
	exit $$status
