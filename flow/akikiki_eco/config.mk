# the top with a functional ECO on its routed database, in a work folder of its own
include $(dir $(lastword $(MAKEFILE_LIST)))../akikiki/config.mk
