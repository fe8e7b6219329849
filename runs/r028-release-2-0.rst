Run 28: release run of release 2.0
==================================

``signoff run signoff/bdm_r2.toml --release`` ran on run 27's layout, in
run 27's ``build/``, after run 27 had written the configuration's rows of
``runs/signoff.csv``. A release allows nothing open and checks the record.

.. code-block:: text

RELEASE_LINES

RELEASE_SENTENCE
