# Nereid-EGU top level at 800 MHz, which adds nothing to the shared configuration
