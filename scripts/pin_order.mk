PIN_ORDER_DB ?= $(ECO_RESULTS)/6_final.odb
PIN_ORDER := $(HANDOFF_DIR)/pin_order.txt
PIN_ORDER_COMMITTED ?= doc/pin_order.txt

.PHONY: pin-order check-pin-order check-pin-order-bad

# pin order for hand-off
# It reads the ECO stage's final database as it stands, so make eco comes first.
pin-order:
	test -f $(PIN_ORDER_DB) || { echo "$(PIN_ORDER_DB) is missing, run make eco"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	PIN_DB=$(PIN_ORDER_DB) PIN_ORDER=$(PIN_ORDER) openroad -no_init -no_splash -threads 1 -exit \
		$(CURDIR)/scripts/pin_order.tcl

# The first line names the database, whose path differs between checkouts.
check-pin-order: pin-order
	tail -n +2 $(PIN_ORDER_COMMITTED) > $(HANDOFF_DIR)/pin_order_committed.txt
	tail -n +2 $(PIN_ORDER) | diff $(HANDOFF_DIR)/pin_order_committed.txt - > $(HANDOFF_DIR)/pin_order.diff || \
		{ head -n 20 $(HANDOFF_DIR)/pin_order.diff; echo "FAIL check-pin-order: the pin order differs from $(PIN_ORDER_COMMITTED)"; exit 1; }
	echo "PASS check-pin-order: $$(grep -vc '^#' $(PIN_ORDER)) pins as in $(PIN_ORDER_COMMITTED)"

# Two pins swapped in the listing must fail the check.
check-pin-order-bad: pin-order
	awk '!/^#/ && ++n == 1 {first = $$0; next} !/^#/ && n == 2 {print; print first; next} {print}' doc/pin_order.txt \
		> $(HANDOFF_DIR)/pin_order_bad.txt
	if $(MAKE) --no-print-directory check-pin-order PIN_ORDER_COMMITTED=$(HANDOFF_DIR)/pin_order_bad.txt \
		> $(HANDOFF_DIR)/check_pin_order_bad.log 2>&1; then \
		echo "FAIL check-pin-order-bad: a swapped pair passed"; exit 1; fi
	grep -q "FAIL check-pin-order" $(HANDOFF_DIR)/check_pin_order_bad.log
	echo "PASS check-pin-order-bad: a swapped pair failed"
