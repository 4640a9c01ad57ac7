# protocol models, run outside continuous integration
.PHONY: model
model:
	MODEL_BUILD=$(CURDIR)/build/model sh model/murphi/run.sh
