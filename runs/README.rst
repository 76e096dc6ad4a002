.. ============================================================================
.. README.rst : table of layout runs and their records
.. ============================================================================

Runs
====

Every run that decided something has a line in the table below and a record
beside it. Slack is setup at SS with 5% OCV and the specification's
uncertainty, from the flow's own timer with ideal clocks before the tree, so
it is not a sign-off figure. A field reads "not run" where the run stopped
before that stage.

.. csv-table:: Layout runs
   :file: runs.csv
   :header-rows: 1
