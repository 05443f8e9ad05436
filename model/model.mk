MODEL_BUILD ?= build/model
RUMUR ?= rumur
RUMUR_THREADS ?= 2
MODEL_CC ?= cc
MODEL_TIME_LIMIT ?= 300

RUMUR_FLAGS = --threads $(RUMUR_THREADS) --set-capacity 1073741824
MODEL_CFLAGS = -O2 -mcx16 -pthread

# model, variant, deadlock detection, expected message or "pass"
define check_model
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  VARIANT : 0;$$/  VARIANT : $(2);/' model/murphi/$(1).m > $(MODEL_BUILD)/$(1)_$(2).m
	grep -q '^  VARIANT : $(2);$$' $(MODEL_BUILD)/$(1)_$(2).m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(3) --output $(MODEL_BUILD)/$(1)_$(2).c $(MODEL_BUILD)/$(1)_$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)_$(2) $(MODEL_BUILD)/$(1)_$(2).c
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1)_$(2) > $(MODEL_BUILD)/$(1)_$(2).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$(1)_$(2).log | tr -s ' \t' ' '); \
	if [ "$(4)" = pass ]; then \
	  test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$(1)_$(2).log; \
	else \
	  test $$status -eq 1 && grep -q '$(4)' $(MODEL_BUILD)/$(1)_$(2).log; \
	fi; \
	result=$$?; \
	echo "$(1) variant $(2): exit $$status,$$summary wall $$seconds s"; \
	if [ $$result -ne 0 ]; then \
	  echo "$(1) variant $(2): expected $(4), see $(MODEL_BUILD)/$(1)_$(2).log"; \
	  exit 1; \
	fi
endef

.PHONY: model model-pipeline model-messages model-test

model: model-pipeline model-messages

model-pipeline:
	$(call check_model,kpd_pipeline,0,off,pass)
	$(call check_model,kpd_pipeline,1,off,read of undefined value)
	$(call check_model,kpd_pipeline,2,off,result differs from the lookup in queue order)
	$(call check_model,kpd_pipeline,3,off,invariant .the bank drains. failed)
	$(call check_model,kpd_pipeline,4,off,result differs from the lookup in queue order)

model-messages:
	$(call check_model,kpd_messages,0,stuck,pass)
	$(call check_model,kpd_messages,1,stuck,value looked up across a sweep)
	$(call check_model,kpd_messages,2,stuck,request arrived during a clear)
	$(call check_model,kpd_messages,3,stuck,deadlock)

model-test:
	python3 -m pytest -q model/tests
