# Osoyoos-ME bump feed points for sign-off's static IR drop

.PHONY: power-sources

POWER_SOURCES := signoff/osoyoos_me.power.toml

# The file is committed, so it is rewritten only from the power grid's database and
# comes out the same unless the M9 straps move.
$(POWER_SOURCES): flow/bumps.py $(BUILD_DIR)/3_pdn.odb
	$(OPENROAD) -python -no_init -no_splash -threads 1 -exit flow/bumps.py $(BUILD_DIR)/3_pdn.odb $@

power-sources: $(POWER_SOURCES)
