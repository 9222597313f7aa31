PIN_ORDER_DB ?= $(ECO_RESULTS)/6_final.odb
PIN_ORDER := $(HANDOFF_DIR)/pin_order.txt

.PHONY: pin-order check-pin-order

# pin order for hand-off
# It reads the ECO stage's final database as it stands, so make eco comes first.
pin-order:
	test -f $(PIN_ORDER_DB) || { echo "$(PIN_ORDER_DB) is missing, run make eco"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	PIN_DB=$(PIN_ORDER_DB) PIN_ORDER=$(PIN_ORDER) openroad -no_init -no_splash -threads 1 -exit \
		$(CURDIR)/scripts/pin_order.tcl

# The first line names the database, whose path differs between checkouts.
check-pin-order: pin-order
	tail -n +2 doc/pin_order.txt > $(HANDOFF_DIR)/pin_order_committed.txt
	tail -n +2 $(PIN_ORDER) | diff $(HANDOFF_DIR)/pin_order_committed.txt - > $(HANDOFF_DIR)/pin_order.diff || \
		{ head -n 20 $(HANDOFF_DIR)/pin_order.diff; echo "FAIL check-pin-order: the pin order differs from doc/pin_order.txt"; exit 1; }
	echo "PASS check-pin-order: $$(grep -vc '^#' $(PIN_ORDER)) pins as in doc/pin_order.txt"
