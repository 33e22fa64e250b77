# ----------------------------------------------------------------------------
# power.mk
# Power screen of a stage database
# ----------------------------------------------------------------------------

POWER_THREADS ?= 4
POWER_CASES   := build/power_screen/cases

.PHONY: power-screen power-screen-damaged

# make LEVEL=rfix16 power-screen ODB=path/4_cts.odb NAME=label [BASE=label].
# The level's settings come from flow.mk, which exports its clock wire
# estimate. BASE compares with an earlier screen of the same level.
power-screen:
	@test -n "$(ODB)" -a -n "$(NAME)" || { echo "power-screen needs ODB=path and NAME=label"; exit 1; }
	LEVEL=$(LEVEL) BASE=$(BASE) POWER_SCREEN_THREADS=$(POWER_THREADS) bash flow/power_screen.sh $(ODB) $(NAME)

# The screen must refuse the activity of a finished screen NAME once the
# pins of the clock buffers and every CLK and GCLK pin in it are renamed, so
# that they match no pin. Deleting them would leave empty NET groups, which
# the SAIF reader rejects before any count.
power-screen-damaged:
	@test -n "$(ODB)" -a -n "$(NAME)" || { echo "power-screen-damaged needs ODB=path and NAME=label"; exit 1; }
	test -s build/power_screen/$(NAME)/activity.saif
	mkdir -p $(POWER_CASES)
	awk '/\(INSTANCE / { instance = $$2 } \
	     /^ *\([A-Z_]+ \(T0 / && (instance ~ /^clk/ || $$1 ~ /^\((CLK|GCLK)$$/) { sub(/\(/, "(missing_") } \
	     { print }' build/power_screen/$(NAME)/activity.saif > $(POWER_CASES)/$(NAME)_no_clock.saif
	! LEVEL=$(LEVEL) POWER_SCREEN_THREADS=$(POWER_THREADS) POWER_SCREEN_SAIF=$(POWER_CASES)/$(NAME)_no_clock.saif \
	  bash flow/power_screen.sh $(ODB) $(NAME)_damaged > $(POWER_CASES)/$(NAME)_no_clock.log 2>&1
	grep -q "^POWER SCREEN FAIL: activity covers .* of the clock pins, under 95%" $(POWER_CASES)/$(NAME)_no_clock.log
	grep -qx "POWER SCREEN FAIL" $(POWER_CASES)/$(NAME)_no_clock.log
	@echo "power-screen-damaged: the activity without clock pins was refused"
