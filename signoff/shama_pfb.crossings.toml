# Reset crossings of versions 0x01 to 0x03

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released by a two-flop synchronizer on every clock it reaches"
