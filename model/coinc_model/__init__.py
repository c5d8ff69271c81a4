"""Coincidence processor model"""
