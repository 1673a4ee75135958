# Place and route with laypnr through the project's layout flow
export OPENROAD_EXE ?= $(shell command -v laypnr)
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/flow.mk
