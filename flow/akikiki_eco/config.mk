# release 1.1: the top of release 1.0 with the timing integrator ECO, in a work folder of its own
include $(dir $(lastword $(MAKEFILE_LIST)))../akikiki/config.mk
