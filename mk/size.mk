# registers, cells and area by unit at both levels, beside the estimate from the widths
# The target reads the databases and reports as they stand and never builds them, so a
# missing one stops it instead of starting a place-and-route run. SIZE_RTL names the
# commit whose RTL built them, where the checkout has moved on since.
PYTHON ?= python3
SIZE_OPENROAD ?= openroad -python -no_init -no_splash -threads 4
SIZE_BUILD ?= build
SIZE_LEVELS ?= tone_channel cotdr
SIZE_RTL ?=

.PHONY: size
size:
	$(PYTHON) scripts/size_by_unit.py --build $(SIZE_BUILD) --openroad "$(SIZE_OPENROAD)" \
	  $(if $(SIZE_RTL),--rtl-revision $(SIZE_RTL)) --out runs/size_by_unit.rst $(SIZE_LEVELS)
