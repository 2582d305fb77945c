FAULTS_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FAULTS_PYTHON ?= python3
FAULTS_JOBS   ?= 2

.PHONY: faults faults-list

# every drawn row of the table, each planted in its own copy under build/faults
faults:
	$(FAULTS_PYTHON) $(FAULTS_DIR)/run.py --jobs $(FAULTS_JOBS)

faults-list:
	$(FAULTS_PYTHON) $(FAULTS_DIR)/draw.py list
