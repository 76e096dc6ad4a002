.. ============================================================================
.. README.rst : table of layout runs and their records
.. ============================================================================

Runs
====

Every run that decided something has a line in the table below and a record
beside it. Slack is setup at SS with 5% OCV and the specification's
uncertainty. Up to placement it comes from the flow's own timer with ideal
clocks, after the tree from the flow's final report ("flow") or from the
sign-off command ("sign-off"). A field reads "not run" where the run stopped
before that stage, and "not taken" where the stage ran but the figure was not
read. A layout that sign-off judged only in part names the checks it ran.

.. csv-table:: Layout runs
   :file: runs.csv
   :header-rows: 1
