# Murphi models, run outside CI

.PHONY: model
model:
	model/murphi/run.sh
