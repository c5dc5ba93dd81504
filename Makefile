SHELL := /bin/bash
BUILD := build
SIGNOFF := signoff run signoff/iecc.toml

.PHONY: all
all: place

include $(sort $(wildcard mk/*.mk))
