# ============================================================================
#  Makefile : Arbroath-SIC build, flow and sign-off entry points
# ============================================================================

TOP      := arbroath_sic
BUILD    := build
THREADS  ?= 4

export PDK_ROOT ?= /opt/pdk
export PDK      ?= sky130A

.PHONY: all
all: place

include $(sort $(wildcard tools/*.mk))
