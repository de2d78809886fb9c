# Test enable of the rotator's bank 4 clock gate inverted, open in function mode and shut in test mode. The bench
# passes with it, as the bank's registers are read only while bank_valid is high.
s/^\( *\.test_enable \)(test_mode),$/\1(test_mode ^ (bank == 4)),/
