# Reference model and top-level testbench

VERIF_DIR   := $(BUILD)/verif
REFMODEL    := $(VERIF_DIR)/refmodel/librefmodel.a
TB_MODELS   := tb/top/rgmii_phy.cpp tb/top/uart_model.cpp tb/top/link_phy.cpp
VERIF_CXX   := g++ -std=c++17 -O2 -g -Wall -Wextra -Werror

.PHONY: refmodel-test tb-models-test tb-build tb-list tb-ci tb-rate tb-all tb-one

$(REFMODEL): $(wildcard refmodel/*.cpp refmodel/*.h)
	$(MAKE) -C refmodel BUILD=$(abspath $(VERIF_DIR))/refmodel lib

refmodel-test: tb-models-test
	$(MAKE) -C refmodel BUILD=$(abspath $(VERIF_DIR))/refmodel test

# pin models run against each other, without the router
$(VERIF_DIR)/model_tests: $(TB_MODELS) tb/top/model_tests.cpp refmodel/tests/main.cpp $(wildcard tb/top/*.h) $(REFMODEL)
	mkdir -p $(VERIF_DIR)
	$(VERIF_CXX) $(TB_MODELS) tb/top/model_tests.cpp refmodel/tests/main.cpp $(REFMODEL) -o $@

tb-models-test: $(VERIF_DIR)/model_tests
	$(VERIF_DIR)/model_tests
