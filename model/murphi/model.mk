# protocol models, run outside continuous integration
.PHONY: model
model:
	MODEL_BUILD=$(CURDIR)/build/model sh model/murphi/run.sh

# the message model must fail on each fault planted by tests/cases/murphi_*.patch
.PHONY: model-faults
model-faults:
	MODEL_BUILD=$(CURDIR)/build/model sh model/murphi/faults.sh
