=========
Run table
=========

Each run that decided something is listed below with the stage it reached
and its figures, from ``runs.csv``. Slack is at the slow corner with the
end-of-life derate. An empty field means the run did not reach the stage that
gives the figure.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
