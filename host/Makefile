# Host program and its tests against an emulated board

HOST_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(abspath $(HOST_DIR)/../build/host)

CXX ?= g++
CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -I$(HOST_DIR)

# The FT232H link needs libftdi1, and without it the program has the pipe link only
FTDI := $(shell pkg-config --exists libftdi1 2>/dev/null && echo yes)
ifeq ($(FTDI),yes)
FTDI_FLAGS := -DGDG_HOST_FTDI $(shell pkg-config --cflags libftdi1) \
              $(shell pkg-config --atleast-version=1.5 libftdi1 && echo -DGDG_HOST_FTDI_TCIOFLUSH)
FTDI_LIBS := $(shell pkg-config --libs libftdi1)
endif

PROGRAM := $(BUILD)/gdg_host
TESTS := $(BUILD)/host_tests
LIBRARY_SOURCES := $(HOST_DIR)/gdg_host_lib.cpp $(HOST_DIR)/gdg_link_ft232h.cpp
HEADER := $(HOST_DIR)/gdg_host.hpp

.PHONY: all test clean

all: $(PROGRAM)

$(PROGRAM): $(HOST_DIR)/gdg_host.cpp $(LIBRARY_SOURCES) $(HEADER)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) $(FTDI_FLAGS) $(HOST_DIR)/gdg_host.cpp $(LIBRARY_SOURCES) $(FTDI_LIBS) -o $@
	@echo "FT232H link: $(if $(FTDI),built with libftdi1,not built (no libftdi1))"

$(TESTS): $(HOST_DIR)/tests/test_host.cpp $(LIBRARY_SOURCES) $(HEADER)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) $(HOST_DIR)/tests/test_host.cpp $(LIBRARY_SOURCES) -o $@

test: $(TESTS) $(PROGRAM)
	rm -rf $(BUILD)/emulated_capture
	$(TESTS) $(BUILD)/emulated_capture

clean:
	rm -rf $(BUILD)
