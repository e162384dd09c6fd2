Patches of the ``blockrep`` revision (ENGINE_CTRL bit 2 resets the repeat offsets at a block) on the frozen base, applied in name order by ``make eco-blockrep``.
