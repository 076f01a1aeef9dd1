SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := signoff

include $(sort $(wildcard mk/*.mk))
