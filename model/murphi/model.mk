MURPHI_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model
model:
	python3 $(MURPHI_DIR)run_models.py --build build/murphi --threads 4
