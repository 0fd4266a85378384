# Reference model library and its unit tests
HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(HERE)/../build/verif/refmodel
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -g -Wall -Wextra -Werror

SOURCES := crc.cpp packet.cpp framing.cpp code8b10b.cpp router.cpp policer.cpp scoreboard.cpp mission_clock.cpp
TEST_SOURCES := tests/main.cpp tests/test_framing.cpp tests/test_router.cpp tests/test_mission_clock.cpp tests/test_policer.cpp
OBJECTS := $(SOURCES:%.cpp=$(BUILD)/%.o)
TEST_OBJECTS := $(TEST_SOURCES:%.cpp=$(BUILD)/%.o)

.PHONY: all lib test clean

all: lib $(BUILD)/unit_tests

lib: $(BUILD)/librefmodel.a

$(BUILD)/%.o: $(HERE)/%.cpp $(wildcard $(HERE)/*.h $(HERE)/tests/*.h)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/librefmodel.a: $(OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/unit_tests: $(TEST_OBJECTS) $(BUILD)/librefmodel.a
	$(CXX) $(CXXFLAGS) $^ -o $@

test: $(BUILD)/unit_tests
	$(BUILD)/unit_tests

clean:
	rm -rf $(BUILD)
