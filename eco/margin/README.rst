Patches of the ``margin`` revision (deferral margins of 4 and 7) on the frozen base, applied in name order by ``make eco-margin``.
