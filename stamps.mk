ifndef STAMPS
# stages follow the content of their inputs, not their dates: each stage depends on a stamp of the
# sha256 sums of its inputs and settings, which is rewritten only when they change
STAMPS := build/stamps

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASHED) && echo '$(SETTINGS)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

FORCE:

.PHONY: FORCE
endif
