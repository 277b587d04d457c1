# Release 1.1: saturating add and subtract as a functional ECO
# The patches under eco/saturate change copies of rtl/, model/ and tb/ in
# $(SATURATE); the release 1.0 sources stay as they are.

SATURATE := $(BUILD)/saturate
SATURATE_PATCHES := $(sort $(wildcard eco/saturate/*.patch))
SATURATE_SOURCES := $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*.sv tb/*.f tb/cells/*.v))

.PHONY: saturate-sources

saturate-sources: $(SATURATE)/sources.done

$(SATURATE)/sources.key: $(SATURATE_SOURCES) $(SATURATE_PATCHES) FORCE
	$(call content_key,$(SATURATE_SOURCES) $(SATURATE_PATCHES))

# Copy the sources and apply each patch; a patch that does not apply exactly stops the build
$(SATURATE)/sources.done: $(SATURATE)/sources.key
	rm -rf $(SATURATE)/rtl $(SATURATE)/model $(SATURATE)/tb
	mkdir -p $(SATURATE)
	cp -r rtl model tb $(SATURATE)/
	@for patch in $(SATURATE_PATCHES); do \
	  echo "saturate: applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(SATURATE) < $$patch || exit 1; \
	done
	touch $@
