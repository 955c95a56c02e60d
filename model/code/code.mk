# Sector code model

CODE_MODEL_DIR := model/code
CODE_BUILD := build/code-model
CODE_VECTORS := tests/cases/code
CODE_CXX ?= g++
CODE_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -pthread

CODE_LIBRARY := $(CODE_MODEL_DIR)/sector_code.cpp $(CODE_MODEL_DIR)/decoder_error.cpp
CODE_HEADERS := $(wildcard $(CODE_MODEL_DIR)/*.hpp)

.PHONY: code-model code-rates code-selftest code-vectors code-plant

code-model: $(CODE_BUILD)/code_rates $(CODE_BUILD)/code_selftest $(CODE_BUILD)/code_vectors

$(CODE_BUILD)/code_rates: $(CODE_MODEL_DIR)/code_rates.cpp $(CODE_LIBRARY) $(CODE_HEADERS)
	@mkdir -p $(@D)
	$(CODE_CXX) $(CODE_CXXFLAGS) -o $@ $(filter %.cpp,$^)

$(CODE_BUILD)/code_selftest: $(CODE_MODEL_DIR)/code_selftest.cpp $(CODE_MODEL_DIR)/vector_cases.cpp $(CODE_LIBRARY) $(CODE_HEADERS)
	@mkdir -p $(@D)
	$(CODE_CXX) $(CODE_CXXFLAGS) -o $@ $(filter %.cpp,$^)

$(CODE_BUILD)/code_vectors: $(CODE_MODEL_DIR)/code_vectors.cpp $(CODE_MODEL_DIR)/vector_cases.cpp $(CODE_LIBRARY) $(CODE_HEADERS)
	@mkdir -p $(@D)
	$(CODE_CXX) $(CODE_CXXFLAGS) -o $@ $(filter %.cpp,$^)

# Quick check for CI
code-selftest: $(CODE_BUILD)/code_selftest $(CODE_BUILD)/code_rates
	$(CODE_BUILD)/code_selftest $(CODE_VECTORS)
	$(CODE_BUILD)/code_rates --quick --threads 2

# Full rate report, a few minutes on four threads
code-rates: $(CODE_BUILD)/code_rates
	bash -c 'set -o pipefail; $(CODE_BUILD)/code_rates --threads 4 | tee $(CODE_BUILD)/rates.txt'

code-vectors: $(CODE_BUILD)/code_vectors
	$(CODE_BUILD)/code_vectors $(CODE_VECTORS)

# Planted faults that the self-test must catch
code-plant: $(CODE_BUILD)/code_selftest
	bash $(CODE_MODEL_DIR)/plant_check.sh
