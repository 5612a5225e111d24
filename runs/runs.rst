.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

=====================
Truckee-LSW run table
=====================

Each run that decided something is listed below with the commit of its
sources, the stage it reached and its figures at the slow corner. Slacks
before the clock tree are with ideal clocks, 5% derates and the specified
uncertainty. Area is standard cells and macros. A record of each run is in
this folder, named in the last column.

=====  ========  ==========  =========  ==========  ==========  ========  =========  =====  ===========  =================
Run    Commit    Stage       Cells      WNS (ps)    TNS (ps)    Hold      Overflow   DRC    Area (um2)   Record
=====  ========  ==========  =========  ==========  ==========  ========  =========  =====  ===========  =================
s1     6031ab3   synthesis   89,710     -209        -87,821     n/a       n/a        n/a    22,646       synth_tags.rst
s2     5f0a29d   synthesis   79,303     -121        -34,239     n/a       n/a        n/a    21,138       synth_tags.rst
p0     trial     placement   n/a        -115        n/a         n/a       2,206      n/a    n/a          place_fence.rst
p1     0903517   placement   86,356     -152        -16,353     -6.6      218        n/a    23,496       place_p1.rst
s3     7bdf4b0   synthesis   94,683     -123        n/a         n/a       n/a        n/a    23,410       synth_s3.rst
=====  ========  ==========  =========  ==========  ==========  ========  =========  =====  ===========  =================
