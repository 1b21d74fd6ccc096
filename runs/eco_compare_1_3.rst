.. Written by `make eco-compare` (scripts/eco_table.py) from `make eco-headroom`
   on each revision's final database with its own sign-off run's parasitics
   and constraints, and from each revision's hold-buffer check.

=====  ======  ==============================  ================  =================
Mode   Corner  Figure                          Base (binner)     ECO (binner_eco)
=====  ======  ==============================  ================  =================
func   SS      setup WNS                       29.8 ps           27.8 ps
func   SS      hold WNS at 10 ps               18.6 ps           15.2 ps
func   SS      hold endpoints < 0 at 10 ps     0                 0
func   SS      worst data input slew           89.9 ps           73.3 ps
func   SS      data input pins > 75 ps         138               0
func   SS      all pins > 75 ps (timer)        199               0
func   FF      setup WNS                       225.8 ps          224.6 ps
func   FF      hold WNS at 10 ps               2.6 ps            1.8 ps
func   FF      hold endpoints < 0 at 10 ps     0                 0
func   FF      worst data input slew           75.2 ps           64.0 ps
func   FF      data input pins > 75 ps         1                 0
func   FF      all pins > 75 ps (timer)        1                 0
shift  SS      setup WNS                       744.4 ps          744.4 ps
shift  SS      hold WNS at 10 ps               18.6 ps           15.2 ps
shift  SS      hold endpoints < 0 at 10 ps     0                 0
shift  SS      worst data input slew           89.9 ps           73.3 ps
shift  SS      data input pins > 75 ps         138               0
shift  SS      all pins > 75 ps (timer)        199               0
shift  FF      setup WNS                       868.0 ps          868.0 ps
shift  FF      hold WNS at 10 ps               2.6 ps            1.8 ps
shift  FF      hold endpoints < 0 at 10 ps     0                 0
shift  FF      worst data input slew           75.2 ps           64.0 ps
shift  FF      data input pins > 75 ps         1                 0
shift  FF      all pins > 75 ps (timer)        1                 0
--     --      hold-buffer share of cell area  3.66% (limit 8%)  3.86% (limit 10%)
=====  ======  ==============================  ================  =================
