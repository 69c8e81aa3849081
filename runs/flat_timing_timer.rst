Flat timing in the layout tool's timer
======================================

Until commit 840c8b4, ``make flat-timing`` ran scripts/flat_timing.tcl in
OpenSTA, about 14 minutes a case and close to an hour for each revision's
four cases. The tool rules prefer the layout tool wherever it serves, and its
timer takes the same script (tools/README.rst names it). This record compares
the two on the same layouts and shows what the script had to change.

Both sets of figures come from the layouts that ``make signoff`` built from a
clean clone of commit 5af1b66 (runs/release_1_0.rst): OpenSTA's from that
run, the layout tool's from the script of commit 5561e9a run on the same
build folder. All eight cases of both revisions took 144 s in the layout
tool, against 3,216 s and 3,534 s in OpenSTA.

Figures
-------

Slack in ps, worst over every path, both timers on the same netlists, SPEFs
and SDCs:

::

  Revision  Mode   Corner   Setup WNS            Hold WNS
                            OpenSTA   layout     OpenSTA   layout
  870 MHz   func   slow        62.3     59.5        35.2     35.3
  870 MHz   func   fast       326.4    326.4        14.1     11.2
  870 MHz   shift  slow      7014.1   6982.0        35.2     35.3
  870 MHz   shift  fast      7361.9   7342.9        14.1     11.2
  900 MHz   func   slow        24.3     21.5        35.2     35.3
  900 MHz   func   fast       288.4    288.4        14.1     11.2
  900 MHz   shift  slow      7014.1   6982.0        35.2     35.3
  900 MHz   shift  fast      7361.9   7342.9        14.1     11.2

No case has a negative slack in either timer, and both find every loaded net
annotated (1,774 drivers without a load). The differences:

* Setup at the slow corner is 2.8 ps lower in the layout tool. Its worst
  path is the same kind (a bank memory's read data through the victim error
  check to ``u_control.s4_victim_error``, in u_bank0 rather than u_bank1),
  and on the shared clock path the clock port's own delay comes out 3.9 ps
  lower and the first clock buffer 3.9 ps higher, so the two timers model
  the clock port's input differently. Why the two timers' worst paths end in
  different banks was not traced further.
* Hold at the fast corner is 11.2 ps in the layout tool, on an output
  port's path: ``g_port[3].u_port.rsp_valid`` to ``rsp_valid[3]``, against
  the port budget's reference register. Register to register, both timers
  give 14.1 ps. The script picks as reference the top register nearest the
  top registers' mean clock arrival (264.2 ps in both timers); several lie
  at that arrival, and the two timers picked different ones
  (``u_config.budget_period[3]`` in OpenSTA,
  ``u_reset_control.bank_rst_stage[0]`` in the layout tool). Their clock
  paths share different stretches with a launching register, so the
  reconvergence credit of a port path, and with it the worst port slack,
  depends on that pick (2.98 ps of credit on this path in the layout
  tool). OpenSTA's report was not searched for the same path.

What the script had to change
-----------------------------

* The script failed on any warning it did not expect, but read only
  OpenSTA's ``Warning N:`` format. The layout tool writes
  ``[WARNING STA-N]``, so an SDC that named a missing port passed there
  unseen (seen once, on a copy of the func SDC with
  ``set_false_path -from [get_ports no_such_port]``: exit 0). The script now
  counts a line that starts with either form, and expects the known
  warnings by both names.
* Linked from Liberty alone, the layout tool says once that no LEF was read.
  That notice is named in the tool settings (``FLAT_TIMER_NOTICES``) and
  passed in, so that the script names no tool.
* The shift SDC's 10 ns clock drew a warning that the clock was defined
  anew over the script's own reference clock. The script now deletes its
  reference clocks before it reads the SDC.
* ``make flat-timing-bad-input`` gains a fourth case, the SDC with the
  missing port, and now greps the script's own message for the cut netlist
  instead of the reader's. All four bad inputs failed (exit 1 and the
  expected message) in the layout tool: the bank's SPEF given as the top's,
  the top's netlist cut in half, six nets cut out of the bank's SPEF, and
  the missing port.
