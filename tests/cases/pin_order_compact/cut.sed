# The PINS section cut short
# expect: FAIL the pin order comparison could not run
/^END PINS/d
