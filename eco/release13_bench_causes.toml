# Release 1.3's bench, run unchanged on release 1.4's netlist, may fail only in checks that trace to the change.
# Each regular expression must match a failing check's whole text. On release 1.4's netlist only ID checks failed,
# so no cause is listed for STATUS bits 14:13, which would widen what the list lets pass.

[[cause]]
check = '(reset in flight: )?ID( at byte offset 3| after a write| between core reads)? read of 00[0-3] gives 43484e03, expected 43484e02 under mask ffffffff'
reason = "ID reads 0x43484E03 in release 1.4, where release 1.3's bench expects 0x43484E02"

[[cause]]
check = '(apb reset: first )?ID read gives 43484e03, error 0, (after )?[0-9]+ waits'
reason = "the first ID read after a reset, and the ID read of the register test, give 0x43484E03 in release 1.4"
