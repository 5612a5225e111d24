.. ============================================================================
.. index.rst : list of the Truckee-LSW documents
.. ============================================================================

=====================
Truckee-LSW documents
=====================

The documents of the block are listed below.

================================  ========================  ==============================================
Document                          File                      Contents
================================  ========================  ==============================================
Truckee-LSW specification         ``specification.rst``     Design, clocking, sizing, floorplan, test and
                                                            sign-off
Truckee-LSW interface datasheet   ``interface.rst``         Ports, packets, link protocol and registers
Truckee-LSW clock controller      ``clock_controller.rst``  Clock controller pins and test sequences
datasheet
Truckee-LSW integration notes     ``integration.rst``       Hand-off views, pin map, port budgets,
                                                            resets, test and power for the chip
Truckee-LSW design review         ``design_review.rst``     Faults found in the plan and their cover
Truckee-LSW protocol models       ``protocol_model.rst``    Murphi models of the link protocol and the
                                                            response return, and their findings
================================  ========================  ==============================================
