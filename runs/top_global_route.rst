Top trial global route (T3)
===========================

The placed top of run T3 was routed globally with ``make top_route_trial``
(``flow/route_trial.tcl``): signals and clocks on M2 to M7, a layer adjustment
of 0.25, four threads. This trial sets the height of the south strip, whose
horizontal wiring (read and write crossbars, stream buses and control) was the
concern of review finding R14.

The router finished without overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1683113        309904           18.41%             0 /  0 /  0
    M3             2121307        228895           10.79%             0 /  0 /  0
    M4             1624004        343410           21.15%             0 /  0 /  0
    M5             1607888        147020            9.14%             0 /  0 /  0
    M6             1069902        182270           17.04%             0 /  0 /  0
    M7             1074534         25174            2.34%             0 /  0 /  0
    Total          9180748       1236673           13.47%             0 /  0 /  0

    [INFO GRT-0018] Total wirelength: 779130 um

The totals over the die hide the strip. The congestion map (a reduced copy in
``runs/img/vpu_route_trial.png``; the target writes
``build/vpu/5_route_trial.png``) shows the strip's centre, below the inner
slices and at the ring and clock pins, near full capacity, and the rest of the
strip at about half, while the ends and the channels stay low. The slices
appear full because their area is blocked for the top's routing below M7.

.. image:: img/vpu_route_trial.png

The die of 516.40 by 206.55 um leaves about 60 um below the slice row, a
little more than the 56 um planned. The strip keeps that height: with its
centre near capacity and no overflow, a lower strip would overflow there, and
a higher one is not possible without changing the die, which the aspect ratio
and the slice row fix.

Not measured: the demand at the strip's centre alone (the figures are totals
over the die), and the route after the clock tree and scan stitching, which
add the clock nets' rules and the scan enable's tree. The trial also showed
``scan_en`` driving 5,180 pins through one buffer, which the scan stage must
buffer.
