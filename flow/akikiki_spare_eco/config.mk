# the top with a metal-only ECO on its spare cells, in a work folder of its own
include $(dir $(lastword $(MAKEFILE_LIST)))../akikiki/config.mk
