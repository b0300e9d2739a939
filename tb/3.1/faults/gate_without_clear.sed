# STROBE_ERRORS: the gate opens on the event alone, so a clear is lost
# unless an error comes in the same cycle
s/^  assign strobe_error_open = strobe_errors_clear || strobe_error;$/  assign strobe_error_open = strobe_error;/
