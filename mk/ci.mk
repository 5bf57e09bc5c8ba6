# Continuous integration

.PHONY: ci

# Run every CI check, about 30 minutes on 15 cores
ci:
	scripts/ci.sh
