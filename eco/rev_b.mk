# Revision B sources

REV_B := build/rev_b
REV_B_SOURCES := rtl tb tests constraints
REV_B_STAGING := $(REV_B)/staging

# Copy revision A's sources and apply every revision B patch in name order, RTL first. A directory
# whose content is unchanged keeps its files and dates, so that runs reading it are not disturbed.
.PHONY: rev-b
rev-b:
	@echo "rev-b: copying $(REV_B_SOURCES) to $(REV_B_STAGING)"
	@rm -rf $(REV_B_STAGING)
	@mkdir -p $(REV_B_STAGING)
	@cp -r $(REV_B_SOURCES) $(REV_B_STAGING)/
	@for patch in $(sort $(wildcard eco/rev_b_*.patch)); do \
	  echo "rev-b: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(REV_B_STAGING) < $$patch > $(REV_B_STAGING)/patch.log 2>&1 || \
	    { cat $(REV_B_STAGING)/patch.log; echo "rev-b: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@for dir in $(REV_B_SOURCES); do \
	  if diff -rq $(REV_B_STAGING)/$$dir $(REV_B)/$$dir > /dev/null 2>&1; then \
	    echo "rev-b: $(REV_B)/$$dir unchanged"; \
	  else \
	    rm -rf $(REV_B)/$$dir; \
	    mv $(REV_B_STAGING)/$$dir $(REV_B)/$$dir; \
	    echo "rev-b: $(REV_B)/$$dir updated"; \
	  fi; \
	done
	@rm -rf $(REV_B_STAGING)
