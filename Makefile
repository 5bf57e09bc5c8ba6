# Coucal-PCL build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all
all: bench

include mk/*.mk
